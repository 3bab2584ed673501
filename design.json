{
 "top": "apurimac_l2",
 "files": [
  "rtl/l2_pkg.sv",
  "rtl/apurimac_l2.sv",
  "rtl/l2_ack_queue.sv",
  "rtl/l2_array.sv",
  "rtl/l2_bank.sv",
  "rtl/l2_bank_queue.sv",
  "rtl/l2_clock_gate.sv",
  "rtl/l2_control.sv",
  "rtl/l2_core_port.sv",
  "rtl/l2_directory.sv",
  "rtl/l2_ecc_decode.sv",
  "rtl/l2_ecc_encode.sv",
  "rtl/l2_fabric_address.sv",
  "rtl/l2_fabric_port.sv",
  "rtl/l2_fabric_read.sv",
  "rtl/l2_fabric_write.sv",
  "rtl/l2_lookup.sv",
  "rtl/l2_pending_table.sv",
  "rtl/l2_request_crossbar.sv",
  "rtl/l2_reset_sync.sv",
  "rtl/l2_response_buffer.sv",
  "rtl/l2_response_crossbar.sv",
  "rtl/l2_round_robin.sv",
  "rtl/l2_sram.sv",
  "rtl/l2_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pclk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "apurimac_l2_tb",
  "files": [
   "tb/apurimac_l2_tb_pkg.sv",
   "tb/apurimac_l2_agents_pkg.sv",
   "tb/apurimac_l2_apb_master.sv",
   "tb/apurimac_l2_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=smoke",
   "+test=latency",
   "+test=workload",
   "+test=coherence",
   "+test=partial",
   "+test=ecc",
   "+test=axi",
   "+test=main_reset",
   "+test=apb_reset",
   "+test=pending_full",
   "+test=random +seed=1",
   "+test=races"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/apurimac_l2.py",
 "macros": [
  "fakeram7_2048x39"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_bank_accesses_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Niagara2: A Highly Threaded Server-on-a-Chip"
  ]
 }
}
