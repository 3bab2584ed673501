// Self-checking top-level testbench of apurimac_l2
`timescale 1ns/1ps

module apurimac_l2_tb;

  import apurimac_l2_tb_pkg::*;
  import apurimac_l2_agents_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CORRECTED = 12'h008;
  localparam logic [11:0] UNCORRECTABLE = 12'h00c;
  localparam logic [11:0] LOG_ADDR = 12'h010;
  localparam logic [11:0] LOG_SYNDROME = 12'h014;
  localparam logic [11:0] CLEAR = 12'h018;
  localparam logic [11:0] INJECT = 12'h01c;
  localparam logic [31:0] ID_VALUE = 32'h4c32_0100;

  // Clocks and resets

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  real  period_ns = 1.111;
  string test_name = "";
  int   seed = 1;
  longint cycle_limit = 30000;

  initial begin
    int total_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    total_ps = int'(period_ns * 1000.0);
    forever begin
      #((total_ps - total_ps / 2) / 1000.0) clk = 1;
      #((total_ps / 2) / 1000.0) clk = 0;
    end
  end

  // pclk starts at an odd offset, so its phase to clk wanders
  initial begin
    #3.217;
    forever begin
      #5.0 pclk = 1;
      #5.0 pclk = 0;
    end
  end

  // Ports

  logic        scan_en = 0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  logic        core_req_valid [CORES];
  logic        core_req_ready [CORES];
  logic        core_req_write [CORES];
  logic [13:0] core_req_addr [CORES];
  logic [31:0] core_req_wdata [CORES];
  logic [3:0]  core_req_be [CORES];
  logic [3:0]  core_req_tag [CORES];
  logic        core_rsp_valid [CORES];
  logic [63:0] core_rsp_data [CORES];
  logic [3:0]  core_rsp_tag [CORES];
  logic        core_rsp_write [CORES];
  logic        core_rsp_last [CORES];
  logic        core_rsp_error [CORES];
  logic        core_inv_valid [CORES];
  logic        core_inv_ready [CORES];
  logic [9:0]  core_inv_addr [CORES];
  logic [5:0]  core_inv_id [CORES];
  logic        core_ack_valid [CORES];
  logic [5:0]  core_ack_id [CORES];

  logic        axi_awvalid;
  logic        axi_awready;
  logic [3:0]  axi_awid;
  logic [15:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_arid;
  logic [15:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  apurimac_l2 dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .core0_req_valid (core_req_valid[0]),
    .core0_req_ready (core_req_ready[0]),
    .core0_req_write (core_req_write[0]),
    .core0_req_addr  (core_req_addr[0]),
    .core0_req_wdata (core_req_wdata[0]),
    .core0_req_be    (core_req_be[0]),
    .core0_req_tag   (core_req_tag[0]),
    .core0_rsp_valid (core_rsp_valid[0]),
    .core0_rsp_data  (core_rsp_data[0]),
    .core0_rsp_tag   (core_rsp_tag[0]),
    .core0_rsp_write (core_rsp_write[0]),
    .core0_rsp_last  (core_rsp_last[0]),
    .core0_rsp_error (core_rsp_error[0]),
    .core0_inv_valid (core_inv_valid[0]),
    .core0_inv_ready (core_inv_ready[0]),
    .core0_inv_addr  (core_inv_addr[0]),
    .core0_inv_id    (core_inv_id[0]),
    .core0_ack_valid (core_ack_valid[0]),
    .core0_ack_id    (core_ack_id[0]),
    .core1_req_valid (core_req_valid[1]),
    .core1_req_ready (core_req_ready[1]),
    .core1_req_write (core_req_write[1]),
    .core1_req_addr  (core_req_addr[1]),
    .core1_req_wdata (core_req_wdata[1]),
    .core1_req_be    (core_req_be[1]),
    .core1_req_tag   (core_req_tag[1]),
    .core1_rsp_valid (core_rsp_valid[1]),
    .core1_rsp_data  (core_rsp_data[1]),
    .core1_rsp_tag   (core_rsp_tag[1]),
    .core1_rsp_write (core_rsp_write[1]),
    .core1_rsp_last  (core_rsp_last[1]),
    .core1_rsp_error (core_rsp_error[1]),
    .core1_inv_valid (core_inv_valid[1]),
    .core1_inv_ready (core_inv_ready[1]),
    .core1_inv_addr  (core_inv_addr[1]),
    .core1_inv_id    (core_inv_id[1]),
    .core1_ack_valid (core_ack_valid[1]),
    .core1_ack_id    (core_ack_id[1]),
    .core2_req_valid (core_req_valid[2]),
    .core2_req_ready (core_req_ready[2]),
    .core2_req_write (core_req_write[2]),
    .core2_req_addr  (core_req_addr[2]),
    .core2_req_wdata (core_req_wdata[2]),
    .core2_req_be    (core_req_be[2]),
    .core2_req_tag   (core_req_tag[2]),
    .core2_rsp_valid (core_rsp_valid[2]),
    .core2_rsp_data  (core_rsp_data[2]),
    .core2_rsp_tag   (core_rsp_tag[2]),
    .core2_rsp_write (core_rsp_write[2]),
    .core2_rsp_last  (core_rsp_last[2]),
    .core2_rsp_error (core_rsp_error[2]),
    .core2_inv_valid (core_inv_valid[2]),
    .core2_inv_ready (core_inv_ready[2]),
    .core2_inv_addr  (core_inv_addr[2]),
    .core2_inv_id    (core_inv_id[2]),
    .core2_ack_valid (core_ack_valid[2]),
    .core2_ack_id    (core_ack_id[2]),
    .core3_req_valid (core_req_valid[3]),
    .core3_req_ready (core_req_ready[3]),
    .core3_req_write (core_req_write[3]),
    .core3_req_addr  (core_req_addr[3]),
    .core3_req_wdata (core_req_wdata[3]),
    .core3_req_be    (core_req_be[3]),
    .core3_req_tag   (core_req_tag[3]),
    .core3_rsp_valid (core_rsp_valid[3]),
    .core3_rsp_data  (core_rsp_data[3]),
    .core3_rsp_tag   (core_rsp_tag[3]),
    .core3_rsp_write (core_rsp_write[3]),
    .core3_rsp_last  (core_rsp_last[3]),
    .core3_rsp_error (core_rsp_error[3]),
    .core3_inv_valid (core_inv_valid[3]),
    .core3_inv_ready (core_inv_ready[3]),
    .core3_inv_addr  (core_inv_addr[3]),
    .core3_inv_id    (core_inv_id[3]),
    .core3_ack_valid (core_ack_valid[3]),
    .core3_ack_id    (core_ack_id[3]),
    .core4_req_valid (core_req_valid[4]),
    .core4_req_ready (core_req_ready[4]),
    .core4_req_write (core_req_write[4]),
    .core4_req_addr  (core_req_addr[4]),
    .core4_req_wdata (core_req_wdata[4]),
    .core4_req_be    (core_req_be[4]),
    .core4_req_tag   (core_req_tag[4]),
    .core4_rsp_valid (core_rsp_valid[4]),
    .core4_rsp_data  (core_rsp_data[4]),
    .core4_rsp_tag   (core_rsp_tag[4]),
    .core4_rsp_write (core_rsp_write[4]),
    .core4_rsp_last  (core_rsp_last[4]),
    .core4_rsp_error (core_rsp_error[4]),
    .core4_inv_valid (core_inv_valid[4]),
    .core4_inv_ready (core_inv_ready[4]),
    .core4_inv_addr  (core_inv_addr[4]),
    .core4_inv_id    (core_inv_id[4]),
    .core4_ack_valid (core_ack_valid[4]),
    .core4_ack_id    (core_ack_id[4]),
    .core5_req_valid (core_req_valid[5]),
    .core5_req_ready (core_req_ready[5]),
    .core5_req_write (core_req_write[5]),
    .core5_req_addr  (core_req_addr[5]),
    .core5_req_wdata (core_req_wdata[5]),
    .core5_req_be    (core_req_be[5]),
    .core5_req_tag   (core_req_tag[5]),
    .core5_rsp_valid (core_rsp_valid[5]),
    .core5_rsp_data  (core_rsp_data[5]),
    .core5_rsp_tag   (core_rsp_tag[5]),
    .core5_rsp_write (core_rsp_write[5]),
    .core5_rsp_last  (core_rsp_last[5]),
    .core5_rsp_error (core_rsp_error[5]),
    .core5_inv_valid (core_inv_valid[5]),
    .core5_inv_ready (core_inv_ready[5]),
    .core5_inv_addr  (core_inv_addr[5]),
    .core5_inv_id    (core_inv_id[5]),
    .core5_ack_valid (core_ack_valid[5]),
    .core5_ack_id    (core_ack_id[5]),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  apurimac_l2_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Agents

  core_agent    agents [CORES];
  axi_master    fabric;
  core_inputs_t core_driven [CORES];
  axi_inputs_t  axi_driven;

  int     reset_cycles = 0;
  bit     reset_acted = 0;
  bit     ports_open = 0;
  longint release_cycle = 0;
  longint open_cycle = 0;
  longint reset_edge_cycle = 0;
  bit     noise_acks = 0;
  int     init_gap = 0;

  // A pulse shorter than the four cycles that a reset must last reaches the block only
  // through its synchronizer, so the ports may stay open for a few cycles after it ends.
  localparam int RESET_SYNC_CYCLES = 4;
  bit     short_reset = 0;

  initial begin
    cycle = 0;
    finished = 0;
    cycle_limit = 30000;
    reset_cycles = 0;
    reset_acted = 0;
    ports_open = 0;
    release_cycle = 0;
    open_cycle = 0;
    reset_edge_cycle = 0;
    noise_acks = 0;
    init_gap = 0;
    short_reset = 0;
    clear_check_counters();
    reference_reset();
    for (int c = 0; c < CORES; c++) begin
      agents[c] = new(c);
      core_driven[c] = '0;
    end
    fabric = new();
    axi_driven = '0;
    apply_inputs();
  end

  function automatic core_outputs_t core_outputs(int c);
    core_outputs_t now;
    now.req_ready = core_req_ready[c];
    now.rsp_valid = core_rsp_valid[c];
    now.rsp_data = core_rsp_data[c];
    now.rsp_tag = core_rsp_tag[c];
    now.rsp_write = core_rsp_write[c];
    now.rsp_last = core_rsp_last[c];
    now.rsp_error = core_rsp_error[c];
    now.inv_valid = core_inv_valid[c];
    now.inv_addr = core_inv_addr[c];
    now.inv_id = core_inv_id[c];
    return now;
  endfunction

  function automatic axi_outputs_t axi_outputs();
    axi_outputs_t now;
    now.awready = axi_awready;
    now.wready = axi_wready;
    now.bvalid = axi_bvalid;
    now.bid = axi_bid;
    now.bresp = axi_bresp;
    now.arready = axi_arready;
    now.rvalid = axi_rvalid;
    now.rid = axi_rid;
    now.rdata = axi_rdata;
    now.rresp = axi_rresp;
    now.rlast = axi_rlast;
    return now;
  endfunction

  function automatic void apply_inputs();
    for (int c = 0; c < CORES; c++) begin
      core_req_valid[c] = core_driven[c].req_valid;
      core_req_write[c] = core_driven[c].req_write;
      core_req_addr[c] = core_driven[c].req_addr;
      core_req_wdata[c] = core_driven[c].req_wdata;
      core_req_be[c] = core_driven[c].req_be;
      core_req_tag[c] = core_driven[c].req_tag;
      core_inv_ready[c] = core_driven[c].inv_ready;
      core_ack_valid[c] = core_driven[c].ack_valid;
      core_ack_id[c] = core_driven[c].ack_id;
      if (noise_acks && !ports_open) begin
        core_ack_valid[c] = 1'($urandom());
        core_ack_id[c] = 6'($urandom());
      end
    end
    axi_awvalid = axi_driven.awvalid;
    axi_awid = axi_driven.awid;
    axi_awaddr = axi_driven.awaddr;
    axi_awlen = axi_driven.awlen;
    axi_awsize = axi_driven.awsize;
    axi_awburst = axi_driven.awburst;
    axi_wvalid = axi_driven.wvalid;
    axi_wdata = axi_driven.wdata;
    axi_wstrb = axi_driven.wstrb;
    axi_wlast = axi_driven.wlast;
    axi_bready = axi_driven.bready;
    axi_arvalid = axi_driven.arvalid;
    axi_arid = axi_driven.arid;
    axi_araddr = axi_driven.araddr;
    axi_arlen = axi_driven.arlen;
    axi_arsize = axi_driven.arsize;
    axi_arburst = axi_driven.arburst;
    axi_rready = axi_driven.rready;
  endfunction

  // Main reset and port checks

  function automatic void enter_reset();
    reset_edge_cycle = cycle;
    ports_open = 0;
    reference_reset();
    for (int c = 0; c < CORES; c++)
      agents[c].reset();
    fabric.reset();
  endfunction

  function automatic void check_ports();
    bit any_ready = axi_awready | axi_wready | axi_arready;
    bit any_valid = axi_bvalid | axi_rvalid;
    bit unknown = $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_rlast, axi_bresp,
                              axi_rresp, apb_pready, apb_pslverr});
    for (int c = 0; c < CORES; c++) begin
      any_ready |= core_req_ready[c];
      any_valid |= core_rsp_valid[c] | core_inv_valid[c];
      unknown |= $isunknown({core_req_ready[c], core_rsp_valid[c], core_rsp_write[c], core_rsp_last[c],
                             core_rsp_error[c], core_inv_valid[c]});
    end
    if (unknown)
      fail("a control output is unknown after the reset");
    if (!rst_n) begin
      if (reset_cycles > 4 && (any_ready || any_valid))
        fail($sformatf("a ready or valid is high in cycle %0d of the main reset", reset_cycles));
    end else if (!ports_open) begin
      if (any_valid)
        fail("a valid is high during memory initialization");
      if (any_ready && !(short_reset && cycle - release_cycle <= RESET_SYNC_CYCLES)) begin
        init_gap = int'(cycle - release_cycle);
        if (init_gap < INIT_CYCLES)
          fail($sformatf("ports opened %0d cycles after the main reset, before initialization can have ended",
                         init_gap));
        if (init_gap > INIT_CYCLES + 16)
          fail($sformatf("ports opened only %0d cycles after the main reset", init_gap));
        ports_open = 1;
        open_cycle = cycle;
        $display("ports open %0d cycles after the main reset (cycle %0d)", init_gap, cycle);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
    if (!rst_n) begin
      if (reset_cycles == 0)
        enter_reset();
      reset_cycles++;
      if (reset_cycles > 4)
        reset_acted = 1;
    end else begin
      if (reset_cycles > 0) begin
        release_cycle = cycle;
        reset_edge_cycle = cycle;
        short_reset = reset_cycles < 4;
      end
      reset_cycles = 0;
    end
    if (reset_acted)
      check_ports();
    if (rst_n && reset_acted) begin
      for (int c = 0; c < CORES; c++)
        agents[c].sample(core_outputs(c), core_driven[c]);
      fabric.sample(axi_outputs(), axi_driven);
    end
  end

  always @(negedge clk) begin
    for (int c = 0; c < CORES; c++)
      core_driven[c] = (rst_n && reset_acted) ? agents[c].drive(core_outputs(c)) : '0;
    axi_driven = (rst_n && reset_acted) ? fabric.drive() : '0;
    apply_inputs();
  end

  // Common steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_idle();
    for (int c = 0; c < CORES; c++)
      if (!agents[c].idle())
        return 0;
    return fabric.idle();
  endfunction

  function automatic string open_traffic();
    string text = "";
    string part;
    for (int c = 0; c < CORES; c++) begin
      part = agents[c].open_requests();
      if (part != "")
        text = joined(text, {agents[c].name, ": ", part});
    end
    part = fabric.open_transfers();
    if (part != "")
      text = joined(text, {"fabric: ", part});
    return text;
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while (!all_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: traffic still open after %0d cycles (%s)", what, limit, open_traffic()));
    end
    @(posedge clk);
  endtask

  task automatic wait_open();
    int waited = 0;
    while (!ports_open) begin
      @(posedge clk);
      waited++;
      if (waited > INIT_CYCLES + 200)
        fail("ports never opened after the main reset");
    end
  endtask

  task automatic release_main_reset();
    @(posedge clk);
    #0.1 rst_n = 1;
  endtask

  task automatic assert_main_reset();
    @(posedge clk);
    #0.1 rst_n = 0;
  endtask

  task automatic power_on();
    rst_n = 0;
    presetn = 0;
    repeat (6) @(posedge pclk);
    fork
      release_main_reset();
      begin
        @(posedge pclk);
        #0.1 presetn = 1;
      end
    join
    wait_open();
  endtask

  function automatic int word(int bank, int line_in_bank, int beat = 0, int half = 0);
    return word_address(bank, line_in_bank, beat, half);
  endfunction

  function automatic int total_invalidations();
    int total = 0;
    for (int c = 0; c < CORES; c++)
      total += int'(agents[c].invalidations);
    return total;
  endfunction

  function automatic void set_acks(int delay_min, int delay_max);
    for (int c = 0; c < CORES; c++) begin
      agents[c].ack_delay_min = delay_min;
      agents[c].ack_delay_max = delay_max;
    end
  endfunction

  // APB steps

  function automatic bit nominal_clocks();
    return period_ns > 1.111 * 0.99 && period_ns < 1.111 * 1.01;
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    bit dropped;
    longint start = cycle;
    apb.transfer(write, address, data, read_data, error, dropped);
    if (dropped)
      fail($sformatf("bench: APB transfer to %03x dropped by the APB reset", address));
    if (nominal_clocks() && reset_edge_cycle < start - 100 && (apb.access_cycles < 3 || apb.access_cycles > 8))
      fail($sformatf("APB transfer to %03x took %0d cycles in its access phase", address, apb.access_cycles));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    apb_transfer(1, address, data, ignored, error);
    if (error)
      fail($sformatf("APB write of %08x to %03x ended with pslverr", data, address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    apb_transfer(0, address, 0, data, error);
    if (error || data !== expected)
      fail($sformatf("APB %s (%03x) read %08x with pslverr %b, expected %08x", what, address, data, error,
                     expected));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit error;
    apb_transfer(write, address, 32'hffff_ffff, data, error);
    if (!error || data !== '0)
      fail($sformatf("APB %s of offset %03x gave pslverr %b and data %08x", write ? "write" : "read", address,
                     error, data));
  endtask

  task automatic expect_ecc_registers(input string when, input bit check_log = 1);
    apb_expect(CORRECTED, 32'(corrected_count), $sformatf("CORRECTED %s", when));
    apb_expect(UNCORRECTABLE, 32'(uncorrectable_count), $sformatf("UNCORRECTABLE %s", when));
    if (!check_log)
      return;
    if (log_valid) begin
      apb_expect(LOG_ADDR, {log_valid, log_uncorrectable, 14'b0, 14'(log_word), 2'b0}, $sformatf("LOG_ADDR %s", when));
      apb_expect(LOG_SYNDROME, {25'b0, log_syndrome}, $sformatf("LOG_SYNDROME %s", when));
    end else begin
      logic [31:0] data;
      bit error;
      apb_transfer(0, LOG_ADDR, 0, data, error);
      if (error || data[31])
        fail($sformatf("APB LOG_ADDR %s read %08x with pslverr %b, expected no valid entry", when, data, error));
    end
  endtask

  // Injection armed through APB, then in the model
  task automatic inject(input int bank, input int half, input int first, input bit first_enable, input int second,
                        input bit second_enable, input bit initializing = 0);
    logic [31:0] value;
    value = inject_value(bank, half, first, first_enable, second, second_enable);
    apb_write(INJECT, value);
    arm_injection(bank, half, injection_mask(first, first_enable, second, second_enable));
    apb_expect(STATUS, initializing ? 32'h2 : 32'h3, "STATUS with an armed injection");
    apb_expect(INJECT, value, "INJECT while armed");
  endtask

  task automatic expect_injection_done(input string when);
    logic [31:0] data;
    bit error;
    apb_expect(STATUS, 32'h1, $sformatf("STATUS after %s", when));
    apb_transfer(0, INJECT, 0, data, error);
    if (error || data[31])
      fail($sformatf("INJECT reads %08x after %s, ARM still set", data, when));
  endtask

  // Traffic makers

  function automatic axi_burst make_write(logic [3:0] id, logic [15:0] address, logic [7:0] length, logic [2:0] size,
                                          logic [1:0] kind, int strobe_mode = 0);
    axi_burst burst = new(1, id, address, length, size, kind);
    for (int n = 0; n < burst.beats(); n++) begin
      logic [7:0] lanes = burst.lanes_of(n);
      burst.data.push_back({$urandom(), $urandom()});
      case (strobe_mode)
        0: burst.strobes.push_back(lanes);
        1: burst.strobes.push_back(lanes & 8'($urandom()));
        default: burst.strobes.push_back(8'(strobe_mode));
      endcase
    end
    return burst;
  endfunction

  function automatic axi_burst make_read(logic [3:0] id, logic [15:0] address, logic [7:0] length, logic [2:0] size,
                                         logic [1:0] kind);
    axi_burst burst = new(0, id, address, length, size, kind);
    return burst;
  endfunction

  function automatic bit fabric_can_write(axi_burst burst);
    if (burst.bad)
      return 1;
    for (int n = 0; n < burst.beats(); n++)
      for (int h = 0; h < 2; h++)
        if (burst.strobes[n][h*4 +: 4] != 0 && !can_store(FABRIC, int'(burst.address_of(n) >> 3) * 2 + h))
          return 0;
    return 1;
  endfunction

  function automatic bit excluded(int address, int avoid_first, int avoid_last);
    return (address >> 4) >= avoid_first && (address >> 4) <= avoid_last;
  endfunction

  // Random core request
  function automatic void random_core_command(int c, int read_percent, int partial_percent, int hot_percent,
                                              int avoid_first = -1, int avoid_last = -1);
    int address;
    int tries = 0;
    do begin
      if ($urandom_range(99) < hot_percent)
        address = word($urandom_range(3), 8 + $urandom_range(5), $urandom_range(7), $urandom_range(1));
      else
        address = $urandom_range(HALVES - 1);
      tries++;
    end while (excluded(address, avoid_first, avoid_last) && tries < 20);
    if (excluded(address, avoid_first, avoid_last))
      return;
    if ($urandom_range(99) < read_percent || !can_store(c, address)) begin
      agents[c].read(address);
    end else if ($urandom_range(99) < partial_percent) begin
      agents[c].store(address, $urandom(), 4'($urandom_range(14)));
    end else begin
      agents[c].store(address, $urandom(), 4'hf);
    end
  endfunction

  function automatic axi_burst random_burst(bit write, int bad_percent, int avoid_first = -1, int avoid_last = -1);
    logic [1:0]  kind;
    logic [2:0]  size;
    logic [7:0]  length;
    logic [15:0] address;
    int choice = $urandom_range(99);
    kind = choice < 50 ? INCR : (choice < 80 ? WRAP : FIXED);
    size = 3'($urandom_range(3));
    if (kind == WRAP) begin
      length = 8'((2 << $urandom_range(3)) - 1);
    end else begin
      length = 8'($urandom_range(7));
    end
    address = 16'($urandom_range(65535));
    address = address & ~16'((1 << size) - 1);
    if (kind == INCR)
      address = {address[15:7], 7'b0} | (address & 16'h001f);
    if ($urandom_range(99) < bad_percent) begin
      case ($urandom_range(2))
        0: size = 3'(4 + $urandom_range(3));
        1: kind = 2'd3;
        default: begin
          kind = WRAP;
          length = 8'(2 + 2 * $urandom_range(2));
        end
      endcase
    end
    for (int offset = -32; offset <= 32; offset += 16)
      if (excluded((int'(address >> 2) + offset) & (HALVES - 1), avoid_first, avoid_last))
        address = address ^ 16'h8000;
    if (write)
      return make_write(4'($urandom()), address, length, size, kind, $urandom_range(3) == 0 ? 1 : 0);
    return make_read(4'($urandom()), address, length, size, kind);
  endfunction

  // Smoke

  task automatic test_smoke();
    int target;
    int previous;
    longint own_before;

    power_on();
    apb_expect(ID, ID_VALUE, "ID");
    apb_expect(STATUS, 32'h1, "STATUS");
    apb_expect(INJECT, 32'h0, "INJECT");
    expect_ecc_registers("after the reset");
    apb_expect(CLEAR, 32'h0, "CLEAR");
    apb_expect_error(0, 12'h020);
    apb_expect_error(0, 12'hffc);
    apb_expect_error(1, 12'h040);

    for (int c = 0; c < CORES; c++)
      agents[c].read(word(c % 4, 10 + c, c % 8, c % 2));
    wait_idle(200, "first line reads");

    for (int c = 0; c < CORES; c++) begin
      agents[c].store(word(c % 4, 10 + c, 1, c % 2), $urandom(), 4'hf);
      agents[c].store(word(c % 4, 10 + c, 2, 0), $urandom(), 4'b0101);
      agents[c].read(word(c % 4, 10 + c, 5, 1));
    end
    wait_idle(300, "stores and read-back");

    fabric.write(make_write(4'h3, 16'(word(2, 40) << 2), 1, 3, INCR));
    wait_idle(200, "fabric write");
    fabric.read(make_read(4'h5, 16'(word(2, 40) << 2), 1, 3, INCR));
    fabric.read(make_read(4'h6, 16'(word(0, 10) << 2), 7, 3, WRAP));
    wait_idle(200, "fabric reads");

    target = word(1, 50, 3, 0);
    agents[0].read(target);
    wait_idle(100, "read of a line before its store");
    previous = total_invalidations();
    own_before = agents[0].invalidations;
    agents[1].store(target, 32'h1234_5678, 4'hf);
    wait_idle(100, "store to a shared line");
    if (agents[0].invalidations != own_before + 1 || total_invalidations() != previous + 1 ||
        agents[0].last_invalidation_line != target >> 4)
      fail("a store to a line read by core 0 did not invalidate exactly core 0");
  endtask

  // Latency

  task automatic test_latency();
    int worst = 0;
    string late = "";

    power_on();
    for (int c = 0; c < CORES; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        agents[c].max_latency = 0;
        agents[c].read(word(b, $urandom_range(255), $urandom_range(7), $urandom_range(1)));
        wait_idle(100, "uncontended read");
        if (agents[c].max_latency > worst)
          worst = agents[c].max_latency;
        if (agents[c].max_latency != 8 && late == "")
          late = $sformatf("core %0d read from bank %0d returned its first beat in cycle %0d, not 8", c, b,
                           agents[c].max_latency);
      end
    end
    $display("FIGURE uncontended_read_latency %0d", worst);

    // Stores that invalidate nobody, from the handshake to the acknowledge
    for (int c = 0; c < CORES; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        agents[c].store(word(b, 200 + c, $urandom_range(7), $urandom_range(1)), $urandom(), (b % 2) ? 4'hf : 4'h3);
        wait_idle(100, "uncontended store");
        $display("bench: store of core %0d to bank %0d acknowledged %0d cycles after its handshake", c, b,
                 agents[c].last_store_ack - agents[c].last_handshake);
        if (agents[c].last_store_ack - agents[c].last_handshake != 11 && late == "")
          late = $sformatf("store of core %0d to bank %0d acknowledged in cycle %0d, not 11", c, b,
                           agents[c].last_store_ack - agents[c].last_handshake);
      end
    end

    // Fabric reads, from the AR handshake to the first R beat
    for (int b = 0; b < BANKS; b++) begin
      axi_burst burst = make_read(4'(b), 16'(word(b, $urandom_range(255), $urandom_range(7), 0) << 2), 0, 3, INCR);
      fabric.read(burst);
      wait_idle(100, "uncontended fabric read");
      $display("bench: fabric read from bank %0d returned its first beat %0d cycles after AR", b,
               burst.first_data - burst.address_handshake);
      if (burst.first_data - burst.address_handshake > 8 && late == "")
        late = $sformatf("fabric read from bank %0d returned its first beat in cycle %0d, after the limit of 8", b,
                         burst.first_data - burst.address_handshake);
    end
    if (late != "")
      fail(late);
  endtask

  // Workload

  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint accesses_start = 0;
    longint figure;
    bit started = 0;
    axi_burst burst;

    power_on();
    set_acks(0, 2);
    fabric.max_reads = 2;
    fabric.max_writes = 2;
    window_start = cycle + 300;
    window_end = window_start + 10000;
    cycle_limit = window_end + 4000;
    while (cycle < window_end) begin
      @(posedge clk);
      if (!started && cycle >= window_start) begin
        accesses_start = read_beats + words_written;
        window_start = cycle;
        started = 1;
      end
      for (int c = 0; c < CORES; c++)
        while (agents[c].commands.size() < 2)
          random_core_command(c, 75, 20, 0);
      if (fabric.read_queue.size() == 0)
        fabric.read(make_read(4'($urandom()), 16'($urandom_range(2047) << 5), 3, 3, INCR));
      if (fabric.write_queue.size() == 0) begin
        burst = make_write(4'($urandom()), 16'($urandom_range(2047) << 5), 3, 3, INCR);
        if (fabric_can_write(burst))
          fabric.write(burst);
      end
    end
    figure = (read_beats + words_written - accesses_start) * 1000 / (cycle - window_start);
    wait_idle(3000, "workload drain");
    $display("FIGURE bank_accesses_per_kcycle %0d", figure);
  endtask

  // Coherence

  // Two writers and a slow third core: the second store must wait for the invalidation
  // that the first one sent to the slow core.
  task automatic r1_three_cores(int bank, int line_in_bank);
    int target = word(bank, line_in_bank, 0, 0);
    int flag = word((bank + 1) % 4, line_in_bank, 0, 0);
    logic [31:0] last_data = 32'h0000_0c00 | 32'(line_in_bank);
    longint acks_first;
    longint acks_second;

    agents[1].read(target);
    agents[2].read(target);
    wait_idle(100, "R1 reads");
    agents[2].inv_hold = 1;
    agents[1].store(target, 32'h1111_0000 | 32'(line_in_bank), 4'hf);
    wait_cycles(20);
    agents[0].store(target, last_data, 4'hf);
    acks_first = agents[1].stores_done;
    acks_second = agents[0].stores_done;
    wait_cycles(200);
    if (agents[1].stores_done != acks_first || agents[0].stores_done != acks_second)
      fail("R1: a store to the line was acknowledged while core 2 held back its invalidation");
    agents[2].inv_hold = 0;
    wait_idle(200, "R1 release");

    agents[0].store(flag, 32'h1, 4'hf);
    wait_idle(100, "R1 flag");
    agents[2].read(flag);
    wait_idle(100, "R1 flag read");
    agents[2].read(target);
    wait_idle(100, "R1 re-read");
    if (agents[2].line_read_data[0][31:0] != last_data)
      fail($sformatf("R1: core 2 read %08x from the line after the flag, expected core 0's %08x",
                     agents[2].line_read_data[0][31:0], last_data));
  endtask

  // A read and a store of two idle cores, offset cycles apart. The bank takes them in
  // handshake order, ties going to the lower port.
  task automatic race_read_store(int reader, int writer, int offset, bit reader_holds, int bank, int line_in_bank);
    int target = word(bank, line_in_bank, $urandom_range(7), $urandom_range(1));
    longint base;
    longint store_seq;
    longint seen;
    bit read_first;

    if (reader_holds) begin
      agents[reader].read(target ^ 2);
      wait_idle(100, "read before the race");
    end
    base = cycle + 8;
    agents[reader].read(target, base);
    agents[writer].store(target, $urandom(), 4'hf, base + offset);
    wait_idle(300, "read against store");
    if (agents[reader].last_handshake != base || agents[writer].last_handshake != base + offset)
      fail("bench: the racing read and store were not taken in the planned cycles");
    store_seq = history[target][$].seq;
    seen = copy_version[reader][target >> 4][target & 15];
    read_first = offset > 0 || (offset == 0 && reader < writer);
    if (read_first && seen >= store_seq)
      fail($sformatf("core %0d read that reached bank %0d %0d cycles before core %0d's store returned the new data",
                     reader, bank, offset, writer));
    if (!read_first && seen < store_seq)
      fail($sformatf("core %0d read that reached bank %0d after core %0d's store (offset %0d) returned old data",
                     reader, bank, writer, offset));
  endtask

  // The reader's beats wait in the bank behind a line from another bank, so the
  // store's invalidation has buffered beats to wait for.
  task automatic race_behind_busy_path(int reader, int writer, int offset, int bank, int line_in_bank);
    int target = word(bank, line_in_bank, $urandom_range(7), $urandom_range(1));
    longint base = cycle + 8;
    longint store_seq;

    agents[reader].read(word((bank + 1) % 4, line_in_bank, 0), base);
    agents[reader].read(target, base + 1);
    agents[writer].store(target, $urandom(), 4'hf, base + offset);
    wait_idle(300, "read behind a busy response path against a store");
    store_seq = history[target][$].seq;
    if (copy_version[reader][target >> 4][target & 15] >= store_seq)
      fail($sformatf("core %0d read that reached bank %0d before core %0d's store returned the new data", reader,
                     bank, writer));
  endtask

  task automatic fabric_and_directory();
    int target = word(2, 30, 4, 0);
    int fresh = word(3, 31, 0, 0);
    longint counts [CORES];
    int previous;

    previous = total_invalidations();
    agents[1].store(fresh, 32'h0bad_cafe, 4'hf);
    wait_idle(100, "store to a line nobody read");
    if (total_invalidations() != previous)
      fail("a store to a line with no sharer sent an invalidation");

    agents[0].read(target);
    agents[5].read(target, cycle + 4);
    agents[1].read(target, cycle + 4);
    agents[2].read(target);
    agents[3].read(target);
    agents[4].read(target);
    wait_idle(200, "every core reads one line");
    for (int c = 0; c < CORES; c++)
      counts[c] = agents[c].invalidations;
    fabric.write(make_write(4'h1, 16'(target << 2), 0, 3, INCR));
    wait_idle(200, "fabric write to a line every core shares");
    for (int c = 0; c < CORES; c++)
      if (agents[c].invalidations != counts[c] + 1)
        fail($sformatf("fabric write to a line shared by every core sent core %0d %0d invalidations", c,
                       agents[c].invalidations - counts[c]));

    previous = total_invalidations();
    agents[2].store(target, 32'h2222_2222, 4'hf);
    wait_idle(100, "store after the fabric write");
    if (total_invalidations() != previous)
      fail("a store after a fabric write sent an invalidation, though the fabric write leaves no sharer");

    fabric.read(make_read(4'h2, 16'(target << 2), 0, 3, INCR));
    wait_idle(100, "fabric read");
    for (int c = 0; c < CORES; c++)
      counts[c] = agents[c].invalidations;
    agents[3].store(target + 1, 32'h3333_3333, 4'hf);
    wait_idle(100, "store after the fabric read");
    for (int c = 0; c < CORES; c++)
      if (agents[c].invalidations != counts[c] + (c == 2 ? 1 : 0))
        fail($sformatf("store to a line held by core 2 alone (a fabric read adds no sharer) sent core %0d %0d invalidations",
                       c, agents[c].invalidations - counts[c]));

    previous = total_invalidations();
    agents[3].store(target, 32'h3434_3434, 4'b0110);
    wait_idle(100, "second store of the only sharer");
    if (total_invalidations() != previous)
      fail("a store of the line's only sharer sent an invalidation");
  endtask

  // One core walks a bank with four reads open while another stores to lines it read.
  // The invalidation waits only for the walker's beats queued at the store's lookup, so
  // the store is acknowledged within a few lines' time.
  task automatic r5_walk(int bank);
    int walker = 3;
    int writer = 4;
    int next_line = 0;
    longint walk_end = cycle + 1500;
    longint latency;
    longint worst = 0;
    int stores = 0;
    bit waiting = 0;
    longint done_before = agents[walker].reads_done;

    while (cycle < walk_end) begin
      @(posedge clk);
      while (agents[walker].commands.size() < 2) begin
        agents[walker].read(word(bank, next_line % 256, $urandom_range(7)));
        next_line++;
      end
      if (waiting && agents[writer].quiet()) begin
        latency = agents[writer].last_store_ack - agents[writer].last_handshake;
        if (latency > worst)
          worst = latency;
        waiting = 0;
      end
      if (!waiting && agents[writer].idle() && agents[walker].reads_done > done_before + 4 && cycle % 50 == 0) begin
        agents[writer].store(word(bank, int'(agents[walker].reads_done - done_before - 3) % 256, 1), $urandom(), 4'hf);
        waiting = 1;
        stores++;
      end
    end
    wait_idle(300, "R5 walk");
    if (stores < 10)
      fail($sformatf("bench: the R5 walk made only %0d stores", stores));
    if (worst > 150)
      fail($sformatf("R5: a store to a line that a reading core shares took %0d cycles to its acknowledge", worst));
    $display("R5 walk: %0d stores, longest acknowledge %0d cycles", stores, worst);
  endtask

  // A store whose invalidation is taken but not acknowledged holds every access to
  // its line, from the sharer and from others.
  task automatic held_acknowledge(int bank, int line_in_bank);
    int target = word(bank, line_in_bank, 2, 1);
    logic [31:0] value = 32'h4e57_0000 | 32'(line_in_bank);
    longint invalidations;
    longint reads_sharer;
    longint reads_other;
    longint stores;

    agents[0].read(target);
    wait_idle(100, "read before a held acknowledge");
    agents[0].ack_hold = 1;
    invalidations = agents[0].invalidations;
    agents[1].store(target, value, 4'hf);
    for (int waited = 0; waited < 100 && agents[0].invalidations == invalidations; waited++)
      @(posedge clk);
    if (agents[0].invalidations == invalidations)
      fail("a store to a line held by core 0 sent it no invalidation");
    reads_sharer = agents[0].reads_done;
    reads_other = agents[2].reads_done;
    stores = agents[1].stores_done;
    agents[2].read(target);
    agents[0].read(target ^ 4);
    wait_cycles(60);
    if (agents[0].reads_done != reads_sharer || agents[2].reads_done != reads_other ||
        agents[1].stores_done != stores)
      fail("an access to a line was served while core 0 held back its acknowledge of the line's invalidation");
    agents[0].ack_hold = 0;
    wait_idle(200, "release of a held acknowledge");
    if (agents[2].line_read_data[2][63:32] != value || agents[0].line_read_data[2][63:32] != value)
      fail("a read that waited for a pending store did not return the store's data");
  endtask

  // A stalled invalidation keeps its line and entry while a lower pending entry comes to owe the
  // same core an invalidation. Entry 0 of the bank waits for core 2's acknowledge. Core 1 takes
  // no invalidation: two from another bank fill its port's two places, entry 1 fills the bank's
  // front register in the crossbar, and entry 2 waits in the bank's output register. Entry 0 is
  // then freed and loaded by a store to a third line that core 1 holds.
  task automatic stalled_invalidation_pick(int bank, int line_in_bank);
    int other_bank = (bank + 1) % BANKS;
    int lines [3];
    int others [2];
    int blocker = word(bank, line_in_bank + 5, 0, 0);
    longint invalidations;

    for (int n = 0; n < 3; n++) begin
      lines[n] = word(bank, line_in_bank + n, 0, 0);
      agents[1].read(lines[n]);
    end
    for (int n = 0; n < 2; n++) begin
      others[n] = word(other_bank, line_in_bank + n, 0, 0);
      agents[1].read(others[n]);
    end
    agents[2].read(blocker);
    wait_idle(300, "reads before a stalled invalidation");
    agents[2].ack_hold = 1;
    invalidations = agents[2].invalidations;
    agents[0].store(blocker, 32'h0b10_c4e7, 4'hf);
    for (int waited = 0; waited < 100 && agents[2].invalidations == invalidations; waited++)
      @(posedge clk);
    if (agents[2].invalidations == invalidations)
      fail("a store to a line held by core 2 sent it no invalidation");
    agents[1].inv_hold = 1;
    agents[3].store(others[0], 32'h07e4_0000, 4'hf);
    agents[4].store(others[1], 32'h07e4_0001, 4'hf);
    wait_cycles(30);
    agents[5].store(lines[0], 32'h0f12_5700, 4'hf);
    wait_cycles(30);
    agents[3].store(lines[1], 32'h0f12_5701, 4'hf);
    wait_cycles(30);
    agents[2].ack_hold = 0;
    wait_cycles(40);
    agents[4].store(lines[2], 32'h0f12_5702, 4'hf);
    wait_cycles(40);
    agents[1].inv_hold = 0;
    wait_idle(400, "release of a stalled invalidation");
  endtask

  task automatic test_coherence();
    power_on();
    set_acks(0, 3);
    fabric_and_directory();
    r1_three_cores(0, 1);
    r1_three_cores(3, 90);
    held_acknowledge(1, 95);
    held_acknowledge(2, 96);
    for (int offset = -3; offset <= 3; offset++) begin
      race_read_store(0, 1, offset, 0, (offset + 3) % 4, 120 + offset);
      race_read_store(4, 2, offset, 1, (offset + 5) % 4, 130 + offset);
      race_read_store(5, 3, offset, offset[0], (offset + 6) % 4, 140 + offset);
    end
    for (int offset = 4; offset <= 14; offset++)
      race_read_store(offset % 6, (offset + 1) % 6, offset, offset[0], offset % 4, 150 + offset);
    for (int bank = 0; bank < BANKS; bank++)
      for (int offset = 5; offset <= 9; offset += 2)
        for (int repeat_index = 0; repeat_index < 2; repeat_index++)
          race_behind_busy_path((bank + offset) % 6, (bank + offset + 3) % 6, offset, bank,
                                170 + offset * 2 + repeat_index);
    r5_walk(0);
    r5_walk(2);
    stalled_invalidation_pick(0, 230);
  endtask

  // Partial stores

  // A fabric AR reaches a bank's lookup this many cycles later than a core request taken in
  // the same cycle
  localparam int FABRIC_LOOKUP_LEAD = 0;

  task automatic expect_read(int c, int address, logic [31:0] expected, string what);
    agents[c].read(address);
    wait_idle(200, what);
    if (agents[c].line_read_data[(address >> 1) & 7][(address & 1) * 32 +: 32] != expected)
      fail($sformatf("%s: core %0d read %08x from word %04x, expected %08x", what, c,
                     agents[c].line_read_data[(address >> 1) & 7][(address & 1) * 32 +: 32], address, expected));
  endtask

  task automatic expect_handshakes(int first, longint first_cycle, int second, longint second_cycle, string what);
    if (agents[first].last_handshake != first_cycle || agents[second].last_handshake != second_cycle)
      fail($sformatf("bench: %s was not taken in the planned cycles", what));
  endtask

  // The last count requests of core c went out on consecutive handshakes from first_cycle
  task automatic expect_consecutive_handshakes(int c, int count, longint first_cycle, string what);
    int size = agents[c].handshakes.size();
    if (size < count)
      fail($sformatf("bench: %s: core %0d has only %0d handshakes", what, c, size));
    for (int i = 0; i < count; i++)
      if (agents[c].handshakes[size - count + i] != first_cycle + i)
        fail($sformatf("bench: %s: request %0d of core %0d was taken in cycle %0d, not %0d", what, i, c,
                       agents[c].handshakes[size - count + i], first_cycle + i));
  endtask

  // A word of the last line read of core c
  function automatic void check_word(int c, int address, logic [31:0] expected, string what);
    logic [31:0] seen = agents[c].line_read_data[(address >> 1) & 7][(address & 1) * 32 +: 32];
    if (seen != expected)
      fail($sformatf("%s: core %0d read %08x from word %04x, expected %08x", what, c, seen, address, expected));
  endfunction

  task automatic partial_over_errors(int bank);
    int single_word = word(bank, 20, 1, 0);
    int double_word = word(bank, 21, 6, 1);

    inject(bank, 0, 20, 1, 0, 0);
    agents[0].store(single_word, 32'hc0de_0001, 4'hf);
    wait_idle(100, "store with a single error injected");
    expect_injection_done("the store");
    agents[0].store(single_word, 32'h0000_ab00, 4'b0010);
    wait_idle(100, "byte store over a single error");
    expect_read(1, single_word, 32'hc0de_ab01, "read after a byte store over a single error");
    expect_ecc_registers("after a byte store over a single error");

    inject(bank, 1, 0, 1, 1, 1);
    agents[2].store(double_word, 32'h1357_9bdf, 4'hf);
    wait_idle(100, "store with a double error injected");
    expect_injection_done("the store");
    agents[2].store(double_word, 32'h0000_0000, 4'b0001);
    wait_idle(100, "byte store over a double error");
    expect_read(3, double_word, 32'h1357_9b00, "read after a byte store over a double error");
    expect_ecc_registers("after a byte store over a double error");
    apb_write(CLEAR, 32'h2);
    ecc_clear_log();
    agents[3].read(double_word);
    wait_idle(100, "second read of the rewritten word");
    if (log_syndrome != 7'h03)
      fail("bench: the rewritten word should show syndrome 03");
    expect_ecc_registers("after reading the rewritten word");
  endtask

  // R2 in one bank: what follows a partial store to its word, 0 to 2 cycles behind
  task automatic partial_then_access(int bank);
    int target;
    longint base;
    for (int gap = 0; gap <= 2; gap++) begin
      target = word(bank, 30 + gap, gap * 3, gap % 2);
      base = cycle + 6;
      agents[1].store(target, 32'h0000_5a00, 4'b0010, base);
      agents[gap == 0 ? 1 : 2].store(target, 32'h7700_0077, 4'b1001, base + gap);
      agents[3].store(target, 32'h0011_0000, 4'b0100, base + gap + 1);
      agents[4].read(target, base + gap + 1);
      agents[5].store(target + 16, 32'hc3c3_c3c3, 4'b0001, base + gap);
      agents[5].store(target + 16, 32'h3c3c_3c3c, 4'hf, base + gap + 1);
      wait_idle(100, "accesses behind a partial store");
      expect_read(0, target, 32'h7711_5a77, "partial stores to one word");
      expect_read(0, target + 16, 32'h3c3c_3c3c, "word store behind a byte store of one core");
    end
  endtask

  // A partial store to word A looked up in cycle t writes A in t + 2. In that cycle a full
  // store to word B of another line in the same half, and in a second pass a single-beat fabric
  // read of word C, reach the lookup of the same bank. No write may be lost and no read may
  // return a wrong word. Handshakes go in so that the bank's lookup sees them in t and t + 2.
  task automatic partial_write_meets(input int bank, input int line_in_bank, output longint latency);
    int half = bank % 2;
    int first = word(bank, line_in_bank, 2, half);
    int second = word(bank, line_in_bank + 1, 5, half);
    int third = word(bank, line_in_bank + 2, 3, 1 - half);
    logic [31:0] first_value = 32'h1111_1111 + 32'(bank);
    logic [31:0] third_value = 32'h3333_3333 + 32'(bank);
    longint base;
    axi_burst burst;
    string what = $sformatf("partial store write meets a full store in bank %0d", bank);

    agents[2].store(first, first_value, 4'hf);
    agents[2].store(second, 32'h2222_2222, 4'hf);
    agents[2].store(third, third_value, 4'hf);
    wait_idle(100, {what, ": old values"});

    base = cycle + 6;
    agents[0].store(first, 32'h0000_a500, 4'b0010, base);
    agents[1].store(second, 32'h5555_5555, 4'hf, base + 2);
    wait_idle(100, what);
    expect_handshakes(0, base, 1, base + 2, what);
    expect_read(3, first, {first_value[31:16], 8'ha5, first_value[7:0]}, what);
    expect_read(3, second, 32'h5555_5555, what);

    what = $sformatf("partial store write meets a fabric read in bank %0d", bank);
    base = cycle + 6;
    agents[0].store(first, 32'h00c3_0000, 4'b0100, base);
    burst = make_read(4'h7, 16'(third << 2), 0, 3, INCR);
    burst.earliest = base + 2 - FABRIC_LOOKUP_LEAD;
    fabric.read(burst);
    wait_idle(100, what);
    if (agents[0].last_handshake != base || burst.address_handshake != base + 2 - FABRIC_LOOKUP_LEAD)
      fail($sformatf("bench: %s was not taken in the planned cycles", what));
    latency = burst.first_data - burst.address_handshake;
    if (latency != 9)
      fail($sformatf("bench: %s: the fabric read's first beat came %0d cycles after AR, not 9, so it did not meet the write",
                     what, latency));
    expect_read(3, first, {first_value[31:24], 8'hc3, 8'ha5, first_value[7:0]}, what);
    expect_read(3, third, third_value, what);
  endtask

  task automatic test_partial();
    longint latency;
    string latencies = "";
    int target;
    int previous;
    longint own_before;
    longint base;
    axi_burst burst;

    power_on();
    set_acks(0, 2);

    target = word(1, 5, 2, 0);
    agents[0].store(target, 32'haaaa_aaaa, 4'b0001);
    agents[0].store(target, 32'h1234_5678, 4'hf);
    agents[0].read(target);
    wait_idle(100, "byte store then word store of one core");
    expect_read(2, target, 32'h1234_5678, "byte store then word store of one core");

    target = word(2, 6, 7, 1);
    base = cycle + 6;
    agents[0].store(target, 32'h5555_5555, 4'b0010, base);
    agents[1].store(target, 32'h9abc_def0, 4'hf, base + 1);
    wait_idle(100, "byte store then word store of two cores");
    expect_handshakes(0, base, 1, base + 1, "byte store then word store");
    expect_read(2, target, 32'h9abc_def0, "byte store then word store of two cores");

    target = word(3, 7, 0, 0);
    base = cycle + 6;
    agents[3].store(target, 32'h0f0f_0f0f, 4'hf, base);
    agents[4].store(target, 32'hf0f0_f0f0, 4'b1001, base);
    wait_idle(100, "word store and byte store in one cycle");
    expect_handshakes(3, base, 4, base, "word store and byte store in one cycle");
    expect_read(5, target, 32'hf00f_0ff0, "word store and byte store in one cycle");

    base = cycle + 6;
    agents[3].store(target, 32'h1111_1111, 4'b0110, base);
    agents[4].store(target, 32'h2468_ace0, 4'hf, base);
    wait_idle(100, "byte store and word store in one cycle");
    expect_handshakes(3, base, 4, base, "byte store and word store in one cycle");
    expect_read(5, target, 32'h2468_ace0, "byte store and word store in one cycle");

    for (int bank = 0; bank < BANKS; bank++)
      partial_then_access(bank);
    for (int bank = 0; bank < BANKS; bank++) begin
      partial_write_meets(bank, 50, latency);
      latencies = {latencies, $sformatf(" %0d", latency)};
    end
    $display("partial store write against a full store and a fabric read: first R beat%s cycles after AR in banks 0 to 3",
             latencies);

    // R4: line reads right behind a partial store in its bank
    target = word(0, 8, 3, 1);
    base = cycle + 6;
    agents[5].store(target, 32'h7777_7777, 4'b0100, base);
    agents[5].read(target ^ 6, base + 1);
    agents[0].read(target, base + 1);
    agents[1].read(word(0, 9, 0, 0), base + 1);
    agents[2].read(word(0, 9, 4, 1), base + 2);
    agents[3].store(word(0, 9, 2, 0), 32'h0102_0304, 4'b0011, base + 2);
    agents[4].read(word(0, 9, 2, 0), base + 3);
    wait_idle(200, "partial stores then line reads in one bank");

    // A store with no byte enable still invalidates the other sharers
    target = word(1, 10, 5, 0);
    agents[3].read(target);
    wait_idle(100, "read before a store with no enable");
    previous = total_invalidations();
    own_before = agents[3].invalidations;
    agents[4].store(target, 32'hdead_beef, 4'b0000);
    wait_idle(100, "store with no enable");
    if (agents[3].invalidations != own_before + 1 || total_invalidations() != previous + 1)
      fail("a store with no byte enable did not invalidate the line's other sharer");
    expect_read(3, target, 32'h0, "read after a store with no enable");

    // R8
    partial_over_errors(2);

    // AXI beats with partial strobes, then full ones to the same address
    burst = make_write(4'h1, 16'(word(2, 12) << 2), 1, 3, FIXED, 0);
    burst.strobes[0] = 8'h03;
    fabric.write(burst);
    fabric.write(make_write(4'h2, 16'(word(3, 12) << 2), 0, 3, INCR, 8'h30));
    fabric.write(make_write(4'h3, 16'(word(3, 12) << 2), 0, 3, INCR, 8'hff));
    fabric.write(make_write(4'h4, 16'(word(0, 13) << 2), 0, 3, INCR, 8'h0f));
    fabric.write(make_write(4'h5, 16'(word(0, 13) << 2), 0, 3, INCR, 8'hc1));
    wait_idle(200, "fabric partial then full writes");
    agents[0].read(word(2, 12));
    agents[1].read(word(3, 12));
    agents[2].read(word(0, 13));
    fabric.write(make_write(4'h6, 16'(word(1, 14) << 2), 0, 3, INCR, 8'h0c));
    wait_idle(200, "reads after fabric writes");
    agents[4].store(word(1, 14), 32'hfeed_f00d, 4'hf);
    wait_idle(100, "word store after a fabric partial write");
    expect_read(5, word(1, 14), 32'hfeed_f00d, "word store after a fabric partial write");
  endtask

  // ECC

  function automatic logic [31:0] inject_value(int bank, int half, int first, bit first_enable, int second,
                                               bit second_enable);
    return 32'(first) | (32'(second) << 8) | (32'(first_enable) << 16) | (32'(second_enable) << 17) |
           (32'(bank) << 24) | (32'(half) << 26) | (32'h1 << 31);
  endfunction

  // Single errors in every check bit and one data bit, every half of every bank
  task automatic ecc_sweep();
    int position;
    int target;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int half = 0; half < 2; half++) begin
        for (int j = 0; j < 8; j++) begin
          position = j < 7 ? 32 + j : (bank * 8 + half * 3 + 5) % 32;
          target = word(bank, 200 + half * 8 + j, (bank + half + j) % 8, half);
          apb_write(INJECT, inject_value(bank, half, position, 1, 0, 0));
          arm_injection(bank, half, injection_mask(position, 1, 0, 0));
          agents[(j + 2) % CORES].store(target ^ 1, $urandom(), 4'hf);
          wait_idle(100, "store to the other half in the check bit sweep");
          agents[j % CORES].store(target, $urandom(), 4'hf);
          wait_idle(100, "store in the check bit sweep");
          agents[(j + 1) % CORES].read(target);
        end
      end
    end
    wait_idle(100, "reads in the check bit sweep");
    expect_injection_done("the check bit sweep");
    expect_ecc_registers("after the check bit sweep");
  endtask

  // A single error in each data column of every half, corrected on the read: each column has
  // its own syndrome compare in each half's decoder
  task automatic ecc_column_sweep();
    int target;
    // 256 injections through APB take about 30,000 cycles more than the rest of the test
    cycle_limit = cycle + 40000;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int half = 0; half < 2; half++) begin
        for (int column = 0; column < 32; column++) begin
          target = word(bank, 100 + column, (bank + half + column) % 8, half);
          apb_write(INJECT, inject_value(bank, half, column, 1, 0, 0));
          arm_injection(bank, half, injection_mask(column, 1, 0, 0));
          agents[column % CORES].store(target, $urandom(), 4'hf);
          wait_idle(100, "store in the data column sweep");
          agents[(column + 1) % CORES].read(target);
        end
      end
    end
    wait_idle(100, "reads in the data column sweep");
    expect_injection_done("the data column sweep");
    expect_ecc_registers("after the data column sweep");
  endtask

  // Every pair of one data bit and one check bit in one half, read back as a double error:
  // its syndrome differs from the data bit's column in one bit, so a compare that ignores or
  // forces that bit would take it for a single error and correct it
  task automatic ecc_double_pairs(int bank, int half);
    int target;
    cycle_limit = cycle + 40000;
    for (int column = 0; column < 32; column++) begin
      for (int check = 0; check < 7; check++) begin
        target = word(bank, 140 + column, check, half);
        apb_write(INJECT, inject_value(bank, half, column, 1, 32 + check, 1));
        arm_injection(bank, half, injection_mask(column, 1, 32 + check, 1));
        agents[check % CORES].store(target, $urandom(), 4'hf);
        wait_idle(100, "store in the double error pairs");
        agents[(check + 1) % CORES].read(target);
      end
    end
    wait_idle(100, "reads in the double error pairs");
    expect_injection_done("the double error pairs");
    expect_ecc_registers("after the double error pairs");
  endtask

  // A store swept across an INJECT write that re-arms the same half: the store's macro write
  // falls before, in or after the cycle in which the write takes effect. Interface, Error
  // injection: a write of INJECT in the cycle of an injection takes effect after it, and ARM
  // clears only when a write has used the setting. So the store injects either the old setting,
  // and the new one then stays armed and injects the next write of that half, or the new one,
  // and ARM is clear. The old setting flips data bit 2, the new one bit 30, and the log's
  // syndrome tells them apart. A core read takes the whole line, and the log keeps the last
  // single error that it meets, so each store here has a line of its own in the bank: lines 216
  // to 247 for the swept stores and from 172 for the stores after them, which no other part of
  // this run writes.
  task automatic inject_rearm_sweep(int bank, int half);
    localparam int OLD_BIT = 2;
    localparam int NEW_BIT = 30;
    logic [31:0] old_value = inject_value(bank, half, OLD_BIT, 1, 0, 0);
    logic [31:0] new_value = inject_value(bank, half, NEW_BIT, 1, 0, 0);
    logic [31:0] data;
    bit error;
    int target;
    int old_first = 0;
    int new_first = 0;
    longint base;
    cycle_limit = cycle + 40000;
    apb_write(CLEAR, 32'h2);
    ecc_clear_log();
    for (int d = 0; d < 32; d++) begin
      target = word(bank, 216 + d, d % 8, half);
      apb_write(INJECT, old_value);
      arm_injection(bank, half, injection_mask(OLD_BIT, 1, 0, 0));
      base = cycle;
      agents[d % CORES].store(target, $urandom(), 4'hf, base + d);
      apb_write(INJECT, new_value);
      wait_idle(200, "store swept across an INJECT write");
      agents[(d + 1) % CORES].read(target);
      wait_idle(100, "read of the swept store");
      apb_transfer(0, LOG_SYNDROME, 0, data, error);
      if (!error && data == {25'b0, COLUMNS[OLD_BIT*7 +: 7]}) begin
        // The old setting injected: the new one must still be armed and inject the next write
        old_first++;
        apb_expect(INJECT, new_value, $sformatf("INJECT after a store %0d cycles into the sweep used the old setting", d));
        apb_expect(STATUS, 32'h3, $sformatf("STATUS after a store %0d cycles into the sweep used the old setting", d));
        if (old_first > 27)
          fail("bench: the INJECT write sweep has no line left for the store after the old setting");
        arm_injection(bank, half, injection_mask(NEW_BIT, 1, 0, 0));
        agents[(d + 2) % CORES].store(word(bank, 171 + old_first, d % 8, half), $urandom(), 4'hf);
        wait_idle(100, "store after the old setting injected");
        expect_injection_done("the store after the old setting injected");
        agents[(d + 3) % CORES].read(word(bank, 171 + old_first, d % 8, half));
        wait_idle(100, "read of the store after the old setting injected");
        apb_expect(LOG_SYNDROME, {25'b0, COLUMNS[NEW_BIT*7 +: 7]},
                   $sformatf("LOG_SYNDROME of the store after the old setting injected, %0d cycles into the sweep", d));
      end else if (!error && data == {25'b0, COLUMNS[NEW_BIT*7 +: 7]}) begin
        new_first++;
        apb_expect(INJECT, new_value & 32'h7fff_ffff, $sformatf("INJECT after a store %0d cycles into the sweep used the new setting", d));
        apb_expect(STATUS, 32'h1, $sformatf("STATUS after a store %0d cycles into the sweep used the new setting", d));
        // The bench's model gave this store the old setting; the data reads the same, and the log is cleared below
        inject_armed = 0;
      end else begin
        fail($sformatf("LOG_SYNDROME reads %08x (pslverr %b) after a store %0d cycles into the sweep", data, error, d));
      end
      apb_write(CLEAR, 32'h2);
      ecc_clear_log();
    end
    expect_ecc_registers("after the INJECT write sweep");
    $display("INJECT write sweep of bank %0d, half %0d: old setting used first %0d times, new setting %0d times", bank,
             half, old_first, new_first);
    if (old_first == 0 || new_first == 0)
      fail("the INJECT write sweep did not reach both orders");
  endtask

  // Every core reads a beat with a double error, then stores a byte into it
  task automatic double_error_every_core(int bank);
    int target = word(bank, 24, 5, 1);
    longint beats_before;
    longint acks_before;

    inject(bank, 1, 4, 1, 35, 1);
    agents[5].store(target, 32'h5eed_0bad, 4'hf);
    wait_idle(100, "store with a double error injected");
    expect_injection_done("a core store");
    for (int c = 0; c < CORES; c++) begin
      beats_before = agents[c].error_beats;
      acks_before = agents[c].error_acks;
      agents[c].read(target);
      wait_idle(100, "read of a double error");
      if (agents[c].error_beats != beats_before + 1)
        fail($sformatf("core %0d: line read over a double error gave %0d beats with rsp_error, expected 1", c,
                       agents[c].error_beats - beats_before));
      agents[c].store(target, 32'h1111_1111 * (c + 1), 4'b0001 << (c % 4));
      wait_idle(100, "byte store over a double error");
      if (agents[c].error_acks != acks_before + 1)
        fail($sformatf("core %0d: byte store over a double error was acknowledged without rsp_error", c));
    end
    expect_ecc_registers("after every core met a double error");
  endtask

  task automatic test_ecc();
    int first_word = word(2, 7, 3, 1);
    int second_word = word(3, 9, 0, 0);
    int third_word = word(0, 11, 5, 1);
    int pair_word = word(3, 14, 2, 0);
    int fabric_word = word(2, 15, 4, 0);
    int none_word = word(0, 18, 2, 0);
    axi_burst burst;

    power_on();
    set_acks(0, 2);
    expect_ecc_registers("after the reset");

    inject(2, 1, 5, 1, 0, 0);
    agents[0].store(first_word, 32'h600d_f00d, 4'hf);
    wait_idle(100, "store with a single error injected");
    expect_injection_done("a core store");
    agents[1].read(first_word);
    wait_idle(100, "read of a single error");
    expect_ecc_registers("after a single error");
    agents[1].read(first_word ^ 8);
    wait_idle(100, "second read of a single error");
    expect_ecc_registers("after a second read of a single error");

    inject(3, 0, 3, 1, 36, 1);
    agents[2].store(second_word, 32'h2bad_2bad, 4'hf);
    wait_idle(100, "store with a double error injected");
    expect_injection_done("a core store");
    agents[3].read(second_word);
    wait_idle(100, "read of a double error");
    expect_ecc_registers("after a double error");

    inject(0, 1, 38, 1, 0, 0);
    agents[4].store(third_word, 32'h0c0c_0c0c, 4'hf);
    wait_idle(100, "store with a check bit error injected");
    expect_injection_done("a core store");
    agents[5].read(third_word);
    wait_idle(100, "read of a check bit error");
    expect_ecc_registers("after a single error behind a double one");

    apb_write(CLEAR, 32'h2);
    ecc_clear_log();
    expect_ecc_registers("after clearing the log");
    apb_write(CLEAR, 32'h1);
    ecc_clear_counters();
    expect_ecc_registers("after clearing the counters");
    apb_expect(CLEAR, 32'h0, "CLEAR");

    partial_over_errors(1);
    double_error_every_core(0);

    // Two single errors in one beat count twice
    inject(3, 0, 9, 1, 0, 0);
    agents[0].store(pair_word, 32'h0123_4567, 4'hf);
    wait_idle(100, "low half with an error");
    inject(3, 1, 33, 1, 0, 0);
    agents[0].store(pair_word + 1, 32'h89ab_cdef, 4'hf);
    wait_idle(100, "high half with an error");
    expect_injection_done("two core stores");
    agents[1].read(pair_word);
    wait_idle(100, "read of a beat with two errors");
    expect_ecc_registers("after a beat with two single errors", 0);
    apb_write(CLEAR, 32'h3);
    ecc_clear_log();
    ecc_clear_counters();

    // Fabric write injected, then read and partly rewritten
    inject(2, 0, 7, 1, 12, 1);
    fabric.write(make_write(4'h4, 16'(fabric_word << 2), 0, 3, INCR));
    wait_idle(100, "fabric write with a double error injected");
    expect_injection_done("a fabric write");
    fabric.read(make_read(4'h5, 16'(fabric_word << 2), 0, 3, INCR));
    wait_idle(100, "fabric read of a double error");
    fabric.write(make_write(4'h6, 16'(fabric_word << 2), 0, 3, INCR, 8'h01));
    wait_idle(100, "fabric byte write over a double error");
    expect_ecc_registers("after fabric accesses to a double error");

    // Positions above 38 invert nothing
    inject(1, 0, 45, 1, 50, 1);
    agents[2].store(word(1, 16, 0, 0), 32'h4545_5050, 4'hf);
    wait_idle(100, "store with positions above 38");
    expect_injection_done("a store with positions above 38");
    agents[3].read(word(1, 16, 0, 0));
    wait_idle(100, "read after positions above 38");

    // An injected partial store writes the merged word
    inject(1, 1, 2, 1, 0, 0);
    agents[3].store(word(1, 17, 3, 1), 32'h00aa_0000, 4'b0100);
    wait_idle(100, "partial store with a single error injected");
    expect_injection_done("a partial store");
    agents[4].read(word(1, 17, 3, 1));
    wait_idle(100, "read of an injected partial store");
    expect_ecc_registers("after an injected partial store");

    // A store with no enable writes nothing, so a single error stays
    inject(0, 0, 17, 1, 0, 0);
    agents[4].store(none_word, 32'h7e57_0000, 4'hf);
    wait_idle(100, "store with a single error injected");
    expect_injection_done("a core store");
    agents[4].store(none_word, 32'h0, 4'b0000);
    wait_idle(100, "store with no enable over a single error");
    agents[5].read(none_word);
    wait_idle(100, "read after a store with no enable");
    expect_ecc_registers("after a store with no enable over a single error");

    ecc_sweep();
    ecc_column_sweep();
    ecc_double_pairs(2, 1);
    for (int bank = 0; bank < BANKS; bank++)
      inject_rearm_sweep(bank, bank % 2);
  endtask

  // AXI

  task automatic wait_cores_quiet(int limit, string what);
    int waited = 0;
    bit quiet;
    do begin
      @(posedge clk);
      quiet = 1;
      for (int c = 0; c < CORES; c++)
        quiet &= agents[c].quiet();
      waited++;
      if (waited > limit)
        fail($sformatf("%s: core requests still open after %0d cycles", what, limit));
    end while (!quiet);
  endtask

  task automatic older_read_delay(input int line_in_bank, input bit with_younger, output longint delay);
    longint base = cycle + 4;
    axi_burst older = make_read(4'h1, 16'(word(2, line_in_bank + 4, 3) << 2), 0, 3, INCR);
    axi_burst younger = make_read(4'h2, 16'(word(3, line_in_bank + 4, 3) << 2), 0, 3, INCR);

    agents[0].read(word(2, line_in_bank), base);
    older.earliest = base + 4;
    younger.earliest = base + 7;
    fabric.read(older);
    if (with_younger)
      fabric.read(younger);
    wait_idle(200, "fabric reads of banks 2 and 3");
    if (agents[0].last_handshake != base || older.address_handshake != base + 4 ||
        (with_younger && younger.address_handshake != base + 7))
      fail("bench: the core read and the fabric reads of banks 2 and 3 were not taken in the planned cycles");
    delay = older.first_data - older.address_handshake;
  endtask

  // Core 0's line read keeps bank 2 busy for eight cycles and holds one of its response
  // buffers, so a fabric read of bank 2 waits and then meets the beat of a younger read
  // of bank 3 at the port. This must be the first fabric read after the reset, so that no
  // earlier beat can give the younger read a turn of its own: R goes in AR order, so the
  // older read must return as early as it does with no younger read behind it.
  task automatic fabric_reads_meet();
    longint met;
    longint alone;
    older_read_delay(5, 1, met);
    older_read_delay(6, 0, alone);
    if (met != alone)
      fail($sformatf("%s %0d cycles after AR with a younger read of bank 3 behind it, and %0d cycles without",
                     "a fabric read of bank 2 returned its R beat", met, alone));
  endtask

  task automatic test_axi();
    logic [1:0]  kinds [3] = '{FIXED, INCR, WRAP};
    int          lengths [3][4] = '{'{0, 3, 1, 2}, '{0, 1, 7, 15}, '{1, 3, 7, 15}};
    logic [15:0] address = 16'h1000;
    logic [3:0]  id = 0;
    axi_burst    burst;

    power_on();
    set_acks(0, 2);
    fabric_reads_meet();
    fabric.rready_stall_percent = 25;
    fabric.bready_stall_percent = 25;
    fabric.data_gap_percent = 20;

    // Every burst type, size and a range of lengths, written and read back
    foreach (kinds[k]) begin
      for (int size = 0; size < 4; size++) begin
        for (int i = 0; i < 4; i++) begin
          logic [15:0] start = address + 16'($urandom_range(lengths[k][i]) << size);
          burst = make_write(id, start, 8'(lengths[k][i]), 3'(size), kinds[k], $urandom_range(1));
          fabric.write(burst);
          fabric.read(make_read(id + 1, start, 8'(lengths[k][i]), 3'(size), kinds[k]));
          id += 2;
          address += 16'h100;
        end
        wait_idle(600, "fabric bursts of one type and size");
      end
    end
    for (int region = 16'h10; region < 16'h40; region += 3)
      fabric.read(make_read(4'(region), 16'(region << 8), 31, 3, INCR));
    wait_idle(2000, "fabric read-back");

    // Longest burst, and an INCR burst that runs over the top of the space
    fabric.write(make_write(4'h1, 16'h2000, 255, 3, INCR));
    wait_idle(1000, "fabric write of 256 beats");
    fabric.read(make_read(4'h2, 16'h2000, 255, 3, INCR));
    fabric.write(make_write(4'h3, 16'hffe0, 7, 3, INCR));
    wait_idle(1000, "fabric read of 256 beats and a write over the top");
    fabric.read(make_read(4'h4, 16'hffe0, 7, 3, INCR));
    agents[0].read(word(0, 0, 0, 0));
    agents[1].read(word(3, 255, 7, 1));
    fabric.write(make_write(4'h5, 16'h1003, 3, 2, INCR));
    wait_idle(300, "reads over the top");
    fabric.read(make_read(4'h6, 16'h1003, 3, 2, INCR));
    fabric.read(make_read(4'h7, 16'h1001, 6, 0, INCR));
    wait_idle(300, "unaligned bursts");

    // Reads and writes open together, W beats ahead of their AW
    fabric.data_before_address = 1;
    for (int i = 0; i < 8; i++) begin
      burst = random_burst(1, 0);
      if (fabric_can_write(burst))
        fabric.write(burst);
      fabric.read(random_burst(0, 0));
    end
    wait_idle(1000, "mixed fabric bursts");
    fabric.data_before_address = 0;

    // Rejected bursts and wlast errors
    fabric.write(make_write(4'h7, 16'h3000, 3, 4, INCR));
    fabric.write(make_write(4'h8, 16'h3100, 3, 3, 2'd3));
    fabric.write(make_write(4'h9, 16'h3200, 2, 3, WRAP));
    fabric.read(make_read(4'ha, 16'h3000, 3, 5, INCR));
    fabric.read(make_read(4'hb, 16'h3100, 3, 3, 2'd3));
    fabric.read(make_read(4'hc, 16'h3200, 4, 3, WRAP));
    burst = make_write(4'hd, 16'h3300, 3, 3, INCR);
    burst.wlast_error = 1;
    fabric.write(burst);
    burst = make_write(4'he, 16'h3400, 3, 3, INCR);
    burst.wlast_error = 2;
    fabric.write(burst);
    wait_idle(600, "rejected bursts");
    for (int i = 0; i < 5; i++)
      fabric.read(make_read(4'(i), 16'h3000 + 16'(i << 8), 7, 3, INCR));
    agents[2].read(word(0, 8'h30));
    agents[3].read(word(0, 8'h34));
    wait_idle(300, "read-back of rejected bursts");

    // R held low: the port stops taking AR once its room is full, and no bank waits
    fabric.rready_hold = 1;
    fabric.max_reads = 16;
    for (int i = 0; i < 16; i++)
      fabric.read(make_read(4'(i), 16'(16'h4000 + (i << 8)), 15, 3, INCR));
    wait_cycles(150);
    for (int c = 0; c < CORES; c++)
      for (int b = 0; b < BANKS; b++)
        agents[c].read(word(b, 100 + c, b));
    wait_cores_quiet(300, "core reads while the fabric holds rready low");
    if (fabric.ar_blocked_since < 0 || cycle - fabric.ar_blocked_since < 100)
      fail("the fabric port kept taking AR with rready held low and 256 beats asked for");
    fabric.rready_hold = 0;
    wait_idle(1000, "release of rready");
    fabric.max_reads = 4;

    // Short writes back to back against a slow B channel
    fabric.bready_stall_percent = 60;
    fabric.data_gap_percent = 0;
    for (int i = 0; i < 16; i++)
      fabric.write(make_write(4'(i), 16'(16'h6000 + (i << 3)), 0, 3, INCR));
    wait_idle(400, "short writes against a slow B channel");
    fabric.bready_stall_percent = 25;

    // B held low while several writes complete, some of them rejected
    fabric.max_writes = 8;
    fabric.bready_hold = 1;
    for (int i = 0; i < 8; i++) begin
      if (i % 3 == 1) begin
        fabric.write(make_write(4'(i), 16'(16'h6100 + (i << 3)), 1, 3 + 3'(i % 2), i % 2 ? INCR : 2'd3));
      end else begin
        burst = make_write(4'(i), 16'(16'h6100 + (i << 3)), 0, 3, INCR);
        burst.wlast_error = i == 6 ? 2 : 0;
        fabric.write(burst);
      end
    end
    wait_cycles(150);
    fabric.bready_hold = 0;
    wait_idle(300, "release of bready after short writes");
    fabric.max_writes = 4;
    fabric.bready_hold = 1;
    for (int i = 0; i < 4; i++)
      fabric.write(make_write(4'(i), 16'(16'h5000 + (i << 6)), 7, 3, INCR));
    wait_cycles(100);
    for (int c = 0; c < CORES; c++)
      agents[c].store(word(c % 4, 110, c), $urandom(), 4'hf);
    wait_cores_quiet(200, "core stores while the fabric holds bready low");
    fabric.bready_hold = 0;
    wait_idle(300, "release of bready");
  endtask

  // Main reset

  // An APB transfer that meets a main reset must still end within the access phase that the
  // interface gives for any transfer
  localparam int APB_RESET_MOST_CYCLES = 8;

  // Outcomes of an APB transfer that meets a main reset
  localparam int REFUSED = 0;
  localparam int SERVED_BEFORE = 1;
  localparam int SERVED_AFTER = 2;

  // APB transfer that may meet a main reset
  task automatic apb_raw(input bit write, input logic [11:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output bit error);
    bit dropped;
    apb.transfer(write, address, data, read_data, error, dropped);
    if (dropped)
      fail($sformatf("bench: APB transfer to %03x dropped by the APB reset", address));
  endtask

  task automatic check_id_read(logic [31:0] data, bit error, string when);
    if (!(error == 0 && data == ID_VALUE) && !(error == 1 && data == 0))
      fail($sformatf("APB read of ID %s returned %08x with pslverr %b", when, data, error));
  endtask

  task automatic push_first_accesses(int line_in_bank);
    for (int c = 0; c < CORES; c++) begin
      if (c < 3)
        agents[c].read(word(c, line_in_bank, c));
      else
        agents[c].store(word(c % 4, line_in_bank + 1, c), 32'h5a5a_0000 | 32'(c), 4'hf);
    end
    fabric.read(make_read(4'h5, 16'(word(1, line_in_bank + 2) << 2), 7, 3, WRAP));
    fabric.write(make_write(4'h6, 16'(word(3, line_in_bank + 2) << 2), 1, 3, INCR));
  endtask

  task automatic check_first_accesses(string when);
    wait_idle(400, $sformatf("first accesses %s", when));
    for (int c = 0; c < CORES; c++)
      if (agents[c].first_handshake < open_cycle || agents[c].first_handshake > open_cycle + 1)
        fail($sformatf("core %0d request waiting at the port %s was taken in cycle %0d, the ports opened in %0d", c,
                       when, agents[c].first_handshake, open_cycle));
  endtask

  // One APB transfer of INJECT with a main reset of length clk cycles that starts delay ns
  // after psel rises. The pulse is applied only while psel is still high. INJECT holds a known
  // value first, so the outcome shows whether the transfer was served before the reset, served
  // after it, or refused. A reset that starts after the setup edge meets a request that is
  // already on its way, and one of four cycles or more outlasts its crossing, so such a
  // transfer can't be served after the reset.
  task automatic apb_with_short_reset(input bit write, input real delay, input int length, output bit applied,
                                      output int outcome, output int access);
    logic [31:0] data;
    bit error;
    bit read_error;
    bit served_after;
    string kind = "read";
    string when = $sformatf("with a %0d-cycle main reset %0.2f ns after psel rose", length, delay);

    if (write)
      kind = "write";
    apb_write(INJECT, write ? 32'h0000_0303 : 32'h0000_0505);
    applied = 0;
    fork
      apb_raw(write, INJECT, 32'h0000_0505, data, error);
      begin
        @(posedge apb_psel);
        #(delay);
        if (apb_psel) begin
          applied = 1;
          rst_n = 0;
          #(length * period_ns);
          rst_n = 1;
        end
      end
    join
    access = apb.access_cycles;
    if (apb.access_cycles > APB_RESET_MOST_CYCLES)
      fail($sformatf("APB %s %s took %0d pclk cycles in its access phase", kind, when, apb.access_cycles));

    // The next transfer is served
    if (write) begin
      apb_raw(0, INJECT, 0, data, read_error);
      if (read_error)
        fail($sformatf("APB read of INJECT after a write %s ended with pslverr", when));
    end
    apb_expect(ID, ID_VALUE, {"ID in the transfer after one ", when});

    if (error && data != 0)
      fail($sformatf("APB %s of INJECT %s ended with pslverr, but INJECT reads %08x", kind, when, data));
    if (!error && !(data == 0 || data == 32'h0505))
      fail($sformatf("APB %s of INJECT %s ended without pslverr, and INJECT reads %08x", kind, when, data));
    served_after = !error && (write ? data == 32'h0505 : data == 0);
    outcome = error ? REFUSED : (served_after ? SERVED_AFTER : SERVED_BEFORE);
    if (applied && served_after && length >= 4 && delay > 5.0)
      fail($sformatf("APB %s of INJECT %s was served after the reset, though its request was raised before it",
                     kind, when));
  endtask

  // Short main resets swept over open APB reads and writes, then core traffic once the ports
  // have opened again. psel rises on a falling pclk edge and the request on the next rising
  // one. The first pulses fall in the setup phase, between those two edges, and the rest start
  // just after a rising edge, at four points that together span a clk period, and end before
  // the next rising edge.
  task automatic apb_short_reset_sweep(int length);
    real setup_offsets [3] = '{0.05, 0.3, 0.55};
    real access_offsets [4] = '{0.25, 0.65, 1.05, 1.45};
    real delays [$];
    bit applied;
    int outcome;
    int pulses = 0;
    int outcomes [3] = '{0, 0, 0};
    int missed;
    int access;
    int longest = 0;

    foreach (setup_offsets[k])
      delays.push_back(setup_offsets[k]);
    for (int period = 0; period < 12; period++)
      foreach (access_offsets[k])
        delays.push_back(5.0 + period * 10.0 + access_offsets[k]);

    noise_acks = 1;
    foreach (delays[i]) begin
      missed = 0;
      for (int write = 0; write < 2; write++) begin
        apb_with_short_reset(write, delays[i], length, applied, outcome, access);
        if (applied) begin
          pulses++;
          outcomes[outcome]++;
          if (access > longest)
            longest = access;
        end else begin
          missed++;
        end
      end
      if (missed == 2)
        break;
    end
    $display("APB against a %0d-cycle main reset: %0d transfers with a pulse inside, %0d refused, %0d served before the reset, %0d after it, longest access phase %0d pclk cycles",
             length, pulses, outcomes[REFUSED], outcomes[SERVED_BEFORE], outcomes[SERVED_AFTER], longest);
    // The main reset reaches the units three clk cycles after the pin, so a pulse of four cycles
    // that starts after psel rises still holds them when the request arrives. Only shorter
    // pulses can let a transfer be served after the reset.
    if (outcomes[REFUSED] == 0 || outcomes[SERVED_BEFORE] == 0 || (length < 4 && outcomes[SERVED_AFTER] == 0))
      fail($sformatf("bench: the %0d-cycle main reset sweep did not reach every outcome", length));

    push_first_accesses(200 + length);
    wait_open();
    noise_acks = 0;
    check_first_accesses($sformatf("after %0d-cycle main resets", length));
  endtask

  // Every core port full behind a stalled bank when rst_n falls for length cycles. Bank 3 waits
  // on a store whose invalidation core 5 has taken but not acknowledged, so that no valid is high
  // when the pin rises again. The units see the pin three cycles late, which matters for the
  // one-cycle pulse. That pulse is below the specification's minimum of four cycles, and we keep
  // it because it is the only length at which a request that a port failed to drop is offered
  // after the crossbar has left reset.
  task automatic held_requests_at_reset(int length);
    int held_line = word(3, 120);
    int target;
    int waited = 0;
    longint invalidations_before;
    string when = $sformatf("across a %0d-cycle main reset", length);

    agents[5].read(held_line);
    wait_idle(100, {"read before the stall ", when});
    agents[5].ack_hold = 1;
    invalidations_before = agents[5].invalidations;
    agents[0].store(held_line, 32'h0bad_cafe, 4'hf);
    while (agents[5].invalidations == invalidations_before) begin
      @(posedge clk);
      waited++;
      if (waited > 50)
        fail($sformatf("bench: the store that stalls bank 3 %s sent no invalidation", when));
    end
    agents[1].read(held_line);
    for (int c = 0; c < CORES; c++) begin
      agents[c].max_outstanding = 8;
      for (int i = 0; i < 6; i++) begin
        target = word(3, 130 + c * 6 + i, c, i % 2);
        if (i % 2 == 0)
          agents[c].read(target);
        else
          agents[c].store(target, 32'h7100_0000 | 32'(c << 8) | 32'(i), 4'hf);
      end
    end
    wait_cycles(40);
    for (int c = 0; c < CORES; c++)
      if (core_req_ready[c])
        fail($sformatf("bench: core %0d port is not full before the reset %s", c, when));

    assert_main_reset();
    wait_cycles(length - 1);
    release_main_reset();
    wait_open();
    for (int c = 0; c < CORES; c++) begin
      agents[c].ack_hold = 0;
      agents[c].max_outstanding = 4;
    end

    // Nothing taken before the reset is answered or written after it
    for (int waited_open = 0; waited_open < 100; waited_open++) begin
      @(posedge clk);
      for (int c = 0; c < CORES; c++)
        if (core_rsp_valid[c] || core_inv_valid[c])
          fail($sformatf("core %0d: response or invalidation %s with no request after it", c, when));
    end
    for (int c = 0; c < CORES; c++)
      for (int i = 1; i < 6; i += 2)
        expect_read((c + 1) % CORES, word(3, 130 + c * 6 + i, c, i % 2), 32'h0,
                    $sformatf("core %0d store held in its port %s", c, when));
    expect_read(2, held_line, 32'h0, {"stalled store ", when});
  endtask

  task automatic test_main_reset();
    logic [31:0] data;
    bit error;
    bit transfer_error;
    int previous;
    int pulses [8] = '{1, 3, 5, 8, 12, 25, 40, 60};

    power_on();
    set_acks(0, 3);
    cycle_limit = 40000;

    // Lines shared before the reset, then open transfers of every kind
    for (int c = 0; c < CORES; c++)
      agents[c].read(word(2, 206, c));
    wait_idle(200, "reads before the main reset");
    agents[5].inv_hold = 1;
    for (int c = 0; c < 4; c++)
      agents[c].store(word(2, 206, c, 1), $urandom(), 4'hf);
    for (int c = 0; c < 5; c++)
      for (int i = 0; i < 3; i++)
        agents[c].read(word((c + i) % 2, 150 + c * 3 + i, i));
    fabric.bready_hold = 1;
    fabric.write(make_write(4'h1, 16'(word(1, 160) << 2), 7, 3, INCR));
    fabric.data_gap_percent = 80;
    fabric.write(make_write(4'h2, 16'(word(3, 161) << 2), 15, 3, INCR));
    fabric.rready_stall_percent = 70;
    fabric.read(make_read(4'h3, 16'(word(0, 162) << 2), 15, 3, INCR));
    agents[0].read(word(0, 163));
    for (int waited = 0; waited < 300; waited++) begin
      @(posedge clk);
      if (agents[0].in_burst && agents[0].requests[agents[0].burst_tag].beats >= 3)
        break;
    end

    // Main reset with an APB read open
    fork
      begin
        apb_raw(0, ID, 0, data, error);
        check_id_read(data, error, "open across a main reset");
      end
      begin
        #15.0;
        @(posedge clk);
        #0.1 rst_n = 0;
        noise_acks = 1;
      end
    join
    agents[5].inv_hold = 0;
    fabric.bready_hold = 0;
    fabric.data_gap_percent = 0;
    fabric.rready_stall_percent = 0;
    wait_cycles(12);
    push_first_accesses(170);
    release_main_reset();
    wait_open();
    check_first_accesses("after a main reset in mid-traffic");
    noise_acks = 0;

    previous = total_invalidations();
    agents[0].store(word(2, 206, 7, 0), 32'h0dd0_0dd0, 4'hf);
    wait_idle(100, "store to a line shared before the main reset");
    if (total_invalidations() != previous)
      fail("a store to a line shared before the main reset sent an invalidation");

    // Requests kept in full ports through a main reset
    held_requests_at_reset(4);
    held_requests_at_reset(1);

    // A transfer that starts inside a main reset ends with pslverr and has no effect
    assert_main_reset();
    noise_acks = 1;
    wait_cycles(60);
    apb_raw(0, ID, 0, data, error);
    if (!error || data != 0)
      fail($sformatf("APB read of ID inside a main reset returned %08x with pslverr %b", data, error));
    apb_raw(1, INJECT, 32'h8000_0101, data, error);
    if (!error)
      fail("APB write of INJECT inside a main reset ended without pslverr");
    release_main_reset();

    // Resets of four cycles and of one inside open transfers
    apb_short_reset_sweep(4);
    apb_short_reset_sweep(1);

    // Short and long main resets at each phase of a read and a write. Once the APB
    // side can have seen a long reset (three pclk edges), an open transfer must end
    // with pslverr, and a write that ends so must leave INJECT cleared.
    foreach (pulses[i]) begin
      for (int kind = 0; kind < 4; kind++) begin
        bit write = kind[0];
        int length = kind[1] ? 60 : 5;
        real asserted;
        string when = $sformatf("with a %0d-cycle main reset %0d ns into it", length, pulses[i]);
        @(posedge pclk);
        fork
          apb_raw(write, write ? INJECT : ID, 32'h0000_0505, data, error);
          begin
            #(pulses[i] * 1.0);
            asserted = $realtime;
            rst_n = 0;
            repeat (length) @(posedge clk);
            #0.1 rst_n = 1;
          end
        join
        if (!write)
          check_id_read(data, error, when);
        if (length > 5 && apb.end_time > asserted + 30.0 && !error)
          fail($sformatf("APB %s open %0.1f ns into a main reset ended without pslverr", write ? "write" : "read",
                         apb.end_time - asserted));
        transfer_error = error;
        wait_cycles(60);
        if (!write)
          continue;
        apb_raw(0, INJECT, 0, data, error);
        if (error || !(data == 0 || data == 32'h0505))
          fail($sformatf("INJECT reads %08x (pslverr %b) after a write %s", data, error, when));
        if (transfer_error && data != 0)
          fail($sformatf("a write of INJECT that ended with pslverr %s took effect", when));
      end
    end

    // Registers are served during initialization, and it is never injected
    wait_cycles(100);
    apb_expect(STATUS, 32'h0, "STATUS during memory initialization");
    inject(2, 1, 3, 1, 0, 0, 1);
    push_first_accesses(180);
    wait_open();
    noise_acks = 0;
    check_first_accesses("after memory initialization with an injection armed");
    apb_expect(STATUS, 32'h3, "STATUS after initialization with an injection armed");
    agents[0].store(word(2, 190, 0, 1), 32'h1717_1717, 4'hf);
    wait_idle(100, "first store after initialization");
    expect_injection_done("the first store after initialization");
    agents[1].read(word(2, 190, 0, 1));
    wait_idle(100, "read of the injected word");
    expect_ecc_registers("after the first injected store");
  endtask

  // APB reset

  bit background_on = 0;

  task automatic background_traffic(int avoid_first, int avoid_last);
    axi_burst burst;
    while (background_on) begin
      @(posedge clk);
      for (int c = 0; c < CORES; c++)
        if (agents[c].commands.size() == 0 && $urandom_range(3) == 0)
          random_core_command(c, 70, 20, 0, avoid_first, avoid_last);
      if (fabric.idle() && $urandom_range(15) == 0) begin
        burst = random_burst($urandom_range(1), 0, avoid_first, avoid_last);
        if (!burst.write)
          fabric.read(burst);
        else if (fabric_can_write(burst))
          fabric.write(burst);
      end
    end
  endtask

  task automatic apb_reset_pulse(int pclk_cycles);
    presetn = 0;
    repeat (pclk_cycles) @(posedge pclk);
    #0.1 presetn = 1;
  endtask

  task automatic test_apb_reset();
    logic [31:0] inject_value = 32'h0600_0507;
    logic [31:0] data;
    bit error;
    bit dropped;
    longint responses;

    power_on();
    set_acks(0, 2);

    // Counters and log with values
    inject(1, 0, 11, 1, 0, 0);
    agents[0].store(word(1, 60, 2, 0), 32'h0660_0660, 4'hf);
    wait_idle(100, "store with a single error injected");
    agents[1].read(word(1, 60, 2, 0));
    inject(3, 1, 4, 1, 22, 1);
    agents[2].store(word(3, 61, 5, 1), 32'h0661_0661, 4'hf);
    wait_idle(100, "store with a double error injected");
    agents[3].read(word(3, 61, 5, 1));
    wait_idle(100, "reads of errors");
    apb_write(INJECT, inject_value);
    expect_ecc_registers("before the APB reset");

    background_on = 1;
    fork
      background_traffic(240, 247);
    join_none

    // APB reset in the access phase of a read
    fork
      apb.transfer(0, CORRECTED, 0, data, error, dropped);
      begin
        @(posedge apb_penable);
        #12.0 presetn = 0;
      end
    join
    if (!dropped)
      fail("bench: the APB read was not cut by the APB reset");
    responses = read_beats + words_written;
    repeat (6) @(posedge pclk);
    #0.1 presetn = 1;
    if (read_beats + words_written == responses)
      fail("core and fabric traffic stopped during the APB reset");

    // First access in the first cycle after the reset ends
    apb_expect(CORRECTED, 32'(corrected_count), "CORRECTED in the first transfer after the APB reset");
    expect_ecc_registers("after the APB reset");
    apb_expect(INJECT, inject_value, "INJECT after the APB reset");

    // APB reset in the setup phase, and between transfers
    fork
      apb.transfer(0, UNCORRECTABLE, 0, data, error, dropped);
      begin
        @(posedge apb_psel);
        #1.0 presetn = 0;
      end
    join
    repeat (4) @(posedge pclk);
    #0.1 presetn = 1;
    apb_expect(ID, ID_VALUE, "ID after an APB reset in the setup phase");
    repeat (3) @(posedge pclk);
    apb_reset_pulse(5);
    expect_ecc_registers("after a second APB reset");
    apb_expect(INJECT, inject_value, "INJECT after a second APB reset");
    apb_expect(STATUS, 32'h1, "STATUS after the APB resets");

    background_on = 0;
    wait_idle(1000, "traffic around the APB resets");
  endtask

  // Pending table

  task automatic pending_store(int k, int line_in_bank);
    if (k < 16)
      agents[k % 4].store(word(0, line_in_bank, k % 8), 32'h5000_0000 | 32'(k), 4'hf);
    else
      fabric.write(make_write(4'h9, 16'(word(0, line_in_bank, 1) << 2), 0, 3, INCR));
  endtask

  function automatic bit probe_done(int prober);
    return agents[prober].quiet();
  endfunction

  task automatic test_pending_full();
    int holder = 5;
    int prober = 4;
    int entries = -1;
    int previous;
    bit stalled;
    longint counts [CORES];
    longint stores_before;
    longint reads_before;
    longint fabric_reads_before;

    power_on();
    set_acks(0, 1);
    for (int k = 0; k < 17; k++)
      agents[holder].read(word(0, 100 + k));
    wait_idle(400, "holder reads");

    // Fill the table one store at a time until a probe read of another line stalls
    agents[holder].inv_hold = 1;
    for (int k = 0; k < 17 && entries < 0; k++) begin
      pending_store(k, 100 + k);
      wait_cycles(20);
      agents[prober].read(word(0, 50, k % 8));
      for (int waited = 0; waited < 80 && !probe_done(prober); waited++)
        @(posedge clk);
      if (!probe_done(prober))
        entries = k;
    end
    if (entries < 0)
      fail("bank 0 took 17 stores that each wait for core 5's invalidation without stalling");
    if (entries < 4 || entries > 16)
      fail($sformatf("bank 0 stalled after %0d pending stores", entries));
    $display("pending table: stall after %0d stores with open invalidations", entries);
    wait_cycles(100);
    if (probe_done(prober))
      fail("a read behind a store waiting for a pending entry was served");
    agents[holder].inv_hold = 0;
    wait_idle(600, "release of a full pending table");

    // A full table still takes stores that invalidate nobody, then stalls the next one
    for (int k = 0; k <= entries; k++)
      agents[holder].read(word(0, 100 + k));
    wait_idle(400, "holder reads again");
    agents[holder].inv_hold = 1;
    for (int k = 0; k < entries; k++)
      pending_store(k, 100 + k);
    wait_cycles(40);
    agents[prober].store(word(0, 60, 3), 32'h6060_6060, 4'hf);
    agents[prober].read(word(0, 50, 1));
    for (int waited = 0; waited < 80 && !probe_done(prober); waited++)
      @(posedge clk);
    if (!probe_done(prober))
      fail("with the pending table full, a store that invalidates nobody or a read behind it stalled");
    pending_store(16, 100 + entries);
    wait_cycles(20);

    // Full bank queues: the prober's port fills while other banks and ports go on
    agents[prober].max_outstanding = 12;
    reads_before = agents[prober].reads_done;
    fabric_reads_before = fabric.reads_done;
    for (int i = 0; i < 12; i++)
      agents[prober].read(word(0, 40 + i, i % 8));
    agents[holder].read(word(1, 41));
    fabric.read(make_read(4'h2, 16'(word(2, 42) << 2), 7, 3, INCR));
    stalled = 0;
    for (int waited = 0; waited < 150; waited++) begin
      @(posedge clk);
      if (agents[prober].presenting && cycle - agents[prober].stalled_since > 40)
        stalled = 1;
    end
    if (!stalled)
      fail("core 4's req_ready never fell with bank 0 stalled and twelve requests for it");
    if (agents[prober].reads_done != reads_before)
      fail("a read of a stalled bank was served");
    if (!agents[holder].quiet() || fabric.reads_done != fabric_reads_before + 1)
      fail("requests to other banks waited behind a stalled bank");
    agents[holder].inv_hold = 0;
    wait_idle(800, "release of full bank queues");
    agents[prober].max_outstanding = 4;

    // Six acknowledges in one cycle, three to each of two entries
    for (int c = 0; c < 3; c++)
      agents[c].read(word(1, 70));
    for (int c = 3; c < 6; c++)
      agents[c].read(word(1, 71));
    wait_idle(200, "reads of two lines");
    for (int c = 0; c < CORES; c++) begin
      agents[c].ack_hold = 1;
      counts[c] = agents[c].invalidations;
    end
    stores_before = agents[3].stores_done + agents[0].stores_done;
    agents[3].store(word(1, 70, 2), 32'h7070_7070, 4'hf);
    agents[0].store(word(1, 71, 5), 32'h7171_7171, 4'hf);
    for (int waited = 0; waited < 200; waited++) begin
      bit all_in = 1;
      @(posedge clk);
      for (int c = 0; c < CORES; c++)
        all_in &= agents[c].invalidations == counts[c] + 1;
      if (all_in)
        break;
    end
    for (int c = 0; c < CORES; c++)
      if (agents[c].invalidations != counts[c] + 1)
        fail($sformatf("core %0d got %0d invalidations from two stores to lines it shares", c,
                       agents[c].invalidations - counts[c]));
    wait_cycles(10);
    if (agents[3].stores_done + agents[0].stores_done != stores_before)
      fail("a store was acknowledged while its invalidations were held");
    @(negedge clk);
    for (int c = 0; c < CORES; c++)
      agents[c].ack_hold = 0;
    wait_idle(200, "six acknowledges in one cycle");
  endtask

  // Random traffic

  task automatic test_random();
    longint run_end;
    int held = -1;
    longint hold_end = 0;
    axi_burst burst;

    power_on();
    for (int c = 0; c < CORES; c++) begin
      agents[c].inv_stall_percent = 30;
      agents[c].ack_delay_min = 0;
      agents[c].ack_delay_max = 8;
    end
    fabric.rready_stall_percent = 30;
    fabric.bready_stall_percent = 30;
    fabric.data_gap_percent = 20;
    run_end = cycle + 4000;
    cycle_limit = run_end + 4000;
    while (cycle < run_end) begin
      @(posedge clk);
      for (int c = 0; c < CORES; c++)
        if (agents[c].commands.size() < 2 && $urandom_range(2) == 0)
          random_core_command(c, 55, 35, 60);
      if (fabric.read_queue.size() == 0 && $urandom_range(30) == 0)
        fabric.read(random_burst(0, 5));
      if (fabric.write_queue.size() == 0 && $urandom_range(30) == 0) begin
        burst = random_burst(1, 5);
        if ($urandom_range(30) == 0)
          burst.wlast_error = 1 + $urandom_range(1);
        if (fabric_can_write(burst))
          fabric.write(burst);
      end
      if (cycle % 500 == 0)
        fabric.data_before_address = $urandom_range(1);
      if (held < 0 && cycle % 700 == 0) begin
        held = $urandom_range(CORES - 1);
        agents[held].inv_hold = 1;
        hold_end = cycle + 120;
      end
      if (held >= 0 && cycle >= hold_end) begin
        agents[held].inv_hold = 0;
        held = -1;
      end
    end
    if (held >= 0)
      agents[held].inv_hold = 0;
    wait_idle(3000, "random traffic");
  endtask

  // Collisions found by the protocol models, replayed as directed sequences. Line L is
  // byte 0x0100 (bank 0, line 1) and the flag is byte 0x0140 (bank 1).

  localparam int LINE_L = 16'h0100 >> 2;

  task automatic hold_and_expect_no_ack(int core, longint b_before, int writer, longint acks_before, string what);
    wait_cycles(200);
    if (fabric.writes_done != b_before || agents[writer].stores_done != acks_before)
      fail($sformatf("%s: a store was acknowledged while core %0d held back its invalidation", what, core));
  endtask

  task automatic race_r1_fabric_first();
    longint b_before;
    longint acks_before;
    axi_burst burst;

    agents[0].read(LINE_L);
    wait_idle(100, "R1 fabric form: read");
    agents[0].inv_hold = 1;
    burst = make_write(4'h1, 16'h0100, 0, 3, INCR);
    burst.data[0] = 64'haaaa_aaaa_aaaa_aaaa;
    b_before = fabric.writes_done;
    acks_before = agents[1].stores_done;
    fabric.write(burst);
    wait_cycles(20);
    agents[1].store(LINE_L, 32'h1111_1111, 4'hf);
    hold_and_expect_no_ack(0, b_before, 1, acks_before, "R1 fabric form");
    agents[0].inv_hold = 0;
    wait_idle(200, "R1 fabric form: release");
    if (fabric.last_b >= agents[1].last_store_ack)
      fail("R1 fabric form: core 1's store was acknowledged before the fabric write's B");
    expect_read(0, LINE_L, 32'h1111_1111, "R1 fabric form: re-read");
  endtask

  task automatic race_r1_core_first();
    longint b_before;
    longint acks_before;
    axi_burst burst;

    agents[0].read(LINE_L);
    agents[1].read(LINE_L);
    wait_idle(100, "R1 core form: reads");
    agents[1].inv_hold = 1;
    b_before = fabric.writes_done;
    acks_before = agents[0].stores_done;
    agents[0].store(LINE_L, 32'h0000_c0c0, 4'hf);
    wait_cycles(20);
    burst = make_write(4'h2, 16'h0100, 0, 3, INCR);
    burst.data[0] = 64'hbbbb_bbbb_fafa_fafa;
    fabric.write(burst);
    hold_and_expect_no_ack(1, b_before, 0, acks_before, "R1 core form");
    agents[1].inv_hold = 0;
    wait_idle(200, "R1 core form: release");
    expect_read(1, LINE_L, 32'hfafa_fafa, "R1 core form: re-read");
  endtask

  task automatic race_r5_beats_first(int reader, int writer, int offset);
    longint base = cycle + 6;
    longint store_seq;
    agents[reader].read(LINE_L, base);
    agents[writer].store(LINE_L + 3, $urandom(), 4'hf, base + offset);
    wait_idle(200, "R5 read against store");
    expect_handshakes(reader, base, writer, base + offset, "R5 read against store");
    store_seq = history[LINE_L + 3][$].seq;
    if ((offset > 0) != (copy_version[reader][LINE_L >> 4][3] < store_seq))
      fail($sformatf("R5: core %0d read %0d cycles from core %0d's store returned the wrong version", reader, offset,
                     writer));
  endtask

  // R2 and R4 from one core: full store, byte store and line read of one word on three
  // consecutive handshakes
  task automatic race_window_read();
    longint base;

    // A store of core 0 first leaves it the line's only sharer. Otherwise the full store
    // waits for invalidations, and the byte store never meets it in the window.
    agents[0].store(LINE_L + 2, 32'h0, 4'hf);
    wait_idle(200, "window read: store that clears the other sharers");

    base = cycle + 6;
    agents[0].store(LINE_L, 32'h4444_4444, 4'hf, base);
    agents[0].store(LINE_L, 32'h0000_00a5, 4'b0001, base);
    agents[0].read(LINE_L, base);
    wait_idle(200, "window read");
    expect_consecutive_handshakes(0, 3, base, "window read");
    check_word(0, LINE_L, 32'h4444_44a5, "window read");
    if (agents[0].read_ended[LINE_L] - agents[0].read_started[LINE_L] != 7)
      fail("window read: the eight beats of a line read behind a byte store were not consecutive");
  endtask

  // R2: a full store right behind a byte store of the same word, from one core, from two
  // cores in one cycle, and to the other word of the beat
  task automatic race_window_store();
    longint base = cycle + 6;

    agents[0].store(LINE_L, 32'h0000_00a5, 4'b0001, base);
    agents[0].store(LINE_L, 32'h5555_5555, 4'hf, base);
    wait_idle(200, "window store of one core");
    expect_consecutive_handshakes(0, 2, base, "window store of one core");
    expect_read(0, LINE_L, 32'h5555_5555, "window store of one core");

    base = cycle + 6;
    agents[0].store(LINE_L, 32'h0000_00c3, 4'b0001, base);
    agents[1].store(LINE_L, 32'h6666_6666, 4'hf, base);
    wait_idle(200, "window store of two cores");
    expect_handshakes(0, base, 1, base, "window store of two cores");
    expect_read(1, LINE_L, 32'h6666_6666, "window store of two cores");

    base = cycle + 6;
    agents[0].store(LINE_L, 32'h0000_005a, 4'b0001, base);
    agents[1].store(LINE_L + 1, 32'h7777_7777, 4'hf, base);
    wait_idle(200, "window store to the other word");
    expect_handshakes(0, base, 1, base, "window store to the other word");
    agents[1].read(LINE_L);
    wait_idle(200, "window store to the other word, read");
    check_word(1, LINE_L, 32'h6666_665a, "window store to the other word");
    check_word(1, LINE_L + 1, 32'h7777_7777, "window store to the other word");
  endtask

  // Lines of banks 1 to 3 hold core 0's response path while two lines of bank 0 wait in
  // that bank's two response buffers
  task automatic race_oldest_first();
    int addresses [5] = '{16'h0040 >> 2, 16'h0080 >> 2, 16'h00c0 >> 2, LINE_L, 16'h0200 >> 2};
    longint base = cycle + 6;

    agents[0].max_outstanding = 8;
    foreach (addresses[i])
      agents[0].read(addresses[i], base);
    wait_idle(300, "two lines of one bank for one core");
    agents[0].max_outstanding = 4;
    expect_consecutive_handshakes(0, 5, base, "two lines of one bank for one core");
    if (agents[0].read_ended[LINE_L] >= agents[0].read_started[16'h0200 >> 2])
      fail("core 0's line read of byte 0200 started before its older read of byte 0100 in the same bank ended");
  endtask

  // Store acknowledges of three banks reach one core in the same cycle, each with a second
  // one behind it, while line reads of the fourth bank hold the core's response path. Each
  // store must be acknowledged exactly once with its own tag, which the agent checks.
  task automatic acknowledge_pileup(int core, int read_bank, int line_in_bank);
    int     banks [3];
    int     sharers [3];
    longint invalidations [3];
    longint stores_before;
    longint reads_before;
    bit     taken;

    for (int k = 0; k < 3; k++) begin
      banks[k] = (read_bank + 1 + k) % BANKS;
      sharers[k] = (core + 1 + k) % CORES;
      agents[sharers[k]].read(word(banks[k], line_in_bank));
    end
    wait_idle(200, "sharer reads before an acknowledge pile-up");

    // Stores that wait for held acknowledges
    stores_before = agents[core].stores_done;
    reads_before = agents[core].reads_done;
    for (int k = 0; k < 3; k++) begin
      agents[sharers[k]].ack_hold = 1;
      invalidations[k] = agents[sharers[k]].invalidations;
      agents[core].store(word(banks[k], line_in_bank, k + 1), $urandom(), 4'hf);
    end
    taken = 0;
    for (int waited = 0; waited < 100 && !taken; waited++) begin
      @(posedge clk);
      taken = 1;
      for (int k = 0; k < 3; k++)
        taken &= agents[sharers[k]].invalidations == invalidations[k] + 1;
    end
    if (!taken)
      fail($sformatf("acknowledge pile-up: stores of core %0d did not invalidate each sharer once", core));

    // Line reads, then two stores to each of the three banks
    agents[core].max_outstanding = 12;
    for (int i = 0; i < 3; i++)
      agents[core].read(word(read_bank, line_in_bank + 1 + i, i));
    for (int i = 0; i < 6; i++)
      agents[core].store(word(banks[i % 3], line_in_bank + 4 + i / 3, i), $urandom(), i < 3 ? 4'hf : 4'b0110);
    for (int waited = 0; waited < 100 && !agents[core].in_burst; waited++)
      @(posedge clk);

    // All held acknowledges in one cycle
    @(negedge clk);
    for (int k = 0; k < 3; k++)
      agents[sharers[k]].ack_hold = 0;
    wait_idle(400, $sformatf("acknowledge pile-up on core %0d", core));
    agents[core].max_outstanding = 4;
    if (agents[core].stores_done != stores_before + 9 || agents[core].reads_done != reads_before + 3)
      fail($sformatf("acknowledge pile-up: core %0d finished %0d stores and %0d line reads, expected 9 and 3", core,
                     agents[core].stores_done - stores_before, agents[core].reads_done - reads_before));
  endtask

  // A store of another core reaches the bank's lookup while the beats of a line read of the
  // same line are still in the macro, the array and correct stages or the response buffers.
  // Its invalidation must reach the reader in a later cycle than the read's last beat. With
  // busy_path the reader's path first carries a line of another bank, so the beats wait in
  // the response buffer. Returns the gap from the last beat to the invalidation, or -1 when
  // the store went first.
  task automatic invalidation_behind_read(input int reader, input int writer, input int offset, input bit busy_path,
                                          input int bank, input int line_in_bank, output longint gap);
    int target = word(bank, line_in_bank, $urandom_range(7), $urandom_range(1));
    int line = target >> 4;
    longint base;
    longint store_seq;
    longint seen;
    longint count_before;
    bit read_first = offset > 0 || (offset == 0 && reader < writer);
    string what = $sformatf("invalidation behind core %0d's read (store %0d cycles after it)", reader, offset);

    if (busy_path)
      what = {what, " with a busy response path"};
    gap = -1;
    agents[reader].read(target ^ 2);
    wait_idle(100, {what, ": first read"});
    count_before = agents[reader].invalidations;

    base = cycle + 8;
    if (busy_path)
      agents[reader].read(word((bank + 1) % 4, line_in_bank, 0), base - 1);
    agents[reader].read(target, base);
    agents[writer].store(target, $urandom(), 4'hf, base + offset);
    wait_idle(300, what);
    expect_handshakes(reader, base, writer, base + offset, what);
    if (agents[reader].invalidations != count_before + 1 || !agents[reader].invalidated_at.exists(line) ||
        agents[reader].invalidated_at[line] <= base - 8)
      fail($sformatf("%s: core %0d got %0d invalidations of line %03x, expected one", what, reader,
                     agents[reader].invalidations - count_before, line));

    store_seq = history[target][$].seq;
    seen = copy_version[reader][line][target & 15];
    if (read_first) begin
      gap = agents[reader].invalidated_at[line] - agents[reader].read_ended[target];
      if (gap <= 0)
        fail($sformatf("%s: invalidation of line %03x in cycle %0d, the read's last beat in cycle %0d", what, line,
                       agents[reader].invalidated_at[line], agents[reader].read_ended[target]));
      if (seen >= store_seq)
        fail($sformatf("%s: the read that went first returned the store's data", what));
    end else begin
      if (agents[reader].invalidated_at[line] >= agents[reader].read_started[target])
        fail($sformatf("%s: the store went first, but its invalidation came in cycle %0d, after the read's first beat",
                       what, agents[reader].invalidated_at[line]));
      if (seen < store_seq)
        fail($sformatf("%s: the read behind the store returned old data", what));
    end
  endtask

  // Stores of core 0 land at every point of the burst of a north and a south reader, with the
  // reader's response path idle and busy
  task automatic invalidation_sweep();
    int     readers [2] = '{1, 4};
    longint gap;
    longint closest;
    int     behind;

    foreach (readers[r]) begin
      closest = -1;
      behind = 0;
      for (int offset = -2; offset <= 14; offset++) begin
        for (int busy_path = 0; busy_path < 2; busy_path++) begin
          if (busy_path && (offset < 2 || offset % 3 != 2))
            continue;
          invalidation_behind_read(readers[r], 0, offset, busy_path, (offset + 4 + busy_path) % 4,
                                   busy_path ? 20 + offset + 16 * r : 60 + offset + 20 * r, gap);
          if (gap < 0)
            continue;
          behind++;
          if (closest < 0 || gap < closest)
            closest = gap;
        end
      end
      $display("invalidation behind a line read: core %0d, %0d stores behind its read, closest %0d cycles after the last beat",
               readers[r], behind, closest);
    end
  endtask

  // Core c reads line X behind two lines of other banks, so X's beats wait in their response
  // buffer, then stores to a word of X. The core is the line's only sharer, so the store needs
  // no invalidation and is written long before the beats can leave. The read looked up first,
  // so its beat of that word is the old one, and the core's copy must hold the store once it
  // applies its own store to the beats, whichever comes first, the acknowledge or the beats.
  task automatic own_store_into_read(input int core, input int bank, input int line_in_bank, input int gap,
                                     inout int acks_first, inout int beats_first);
    int target = word(bank, line_in_bank, 0, 0);
    int stored = word(bank, line_in_bank, (gap + 3) % 8, gap % 2);
    int line = target >> 4;
    logic [31:0] old_value = 32'h0100_0000 | 32'(line_in_bank << 8) | 32'(gap);
    logic [31:0] new_value = ~old_value;
    longint base;
    logic [31:0] beat_value;
    int size;
    string what = $sformatf("own store of core %0d into its read of line %03x, %0d cycles behind", core, line, gap);

    agents[core].store(stored, old_value, 4'hf);
    wait_idle(100, {what, ": old value"});

    base = cycle + 8;
    agents[core].read(word((bank + 1) % 4, line_in_bank, 0), base);
    agents[core].read(word((bank + 2) % 4, line_in_bank, 0), base + 1);
    agents[core].read(target, base + 2);
    agents[core].store(stored, new_value, 4'hf, base + 2 + gap);
    wait_idle(300, what);
    size = agents[core].handshakes.size();
    if (size < 4 || agents[core].handshakes[size - 4] != base || agents[core].handshakes[size - 3] != base + 1 ||
        agents[core].handshakes[size - 2] != base + 2 || agents[core].handshakes[size - 1] != base + 2 + gap)
      fail($sformatf("bench: %s: the reads and the store were not taken in the planned cycles", what));

    if (agents[core].last_store_ack < agents[core].read_ended[target])
      acks_first++;
    else
      beats_first++;
    beat_value = agents[core].line_read_data[(stored >> 1) & 7][(stored & 1) * 32 +: 32];
    if (beat_value != old_value)
      fail($sformatf("%s: the read's beat carries %08x, not the old word %08x", what, beat_value, old_value));
    if (copy_version[core][line][stored & 15] != history[stored][$].seq)
      fail($sformatf("%s: the core's copy does not hold its own store", what));
    expect_read((core + 2) % CORES, stored, new_value, what);
  endtask

  task automatic own_store_sweep();
    int cores [2] = '{0, 4};
    int acks_first;
    int beats_first;

    foreach (cores[i]) begin
      acks_first = 0;
      beats_first = 0;
      for (int gap = 1; gap <= 12; gap++)
        own_store_into_read(cores[i], gap % 4, 120 + gap + 14 * i, gap, acks_first, beats_first);
      $display("own store into a line being read: core %0d, %0d acknowledges before the read's last beat, %0d after",
               cores[i], acks_first, beats_first);
    end
  endtask

  task automatic test_races();
    int target;
    longint base;
    longint counts;

    power_on();
    set_acks(0, 2);

    race_r1_fabric_first();
    race_r1_core_first();
    r1_three_cores(0, 1);
    for (int i = 0; i < 4; i++) begin
      agents[0].read(LINE_L);
      wait_idle(100, "R5: line held");
      race_r5_beats_first(0, 1, 1);
      race_r5_beats_first(0, 1, -1);
      race_r5_beats_first(2, 3, 1);
      set_acks(i, 2 * i);
    end
    set_acks(0, 2);
    race_window_read();
    race_window_store();
    race_oldest_first();
    invalidation_sweep();
    own_store_sweep();

    for (int c = 0; c < CORES; c++) begin
      acknowledge_pileup(c, c % BANKS, 150 + c * 16);
      acknowledge_pileup(c, (c + 2) % BANKS, 158 + c * 16);
    end

    // Two cores store to one word in one cycle: the lower port goes first, and the
    // later store invalidates the earlier writer and is acknowledged after it.
    target = word(2, 3, 6, 1);
    counts = agents[2].invalidations;
    base = cycle + 6;
    agents[4].store(target, 32'h4444_4444, 4'hf, base);
    agents[2].store(target, 32'h2222_2222, 4'hf, base);
    wait_idle(200, "two stores to one word");
    expect_handshakes(2, base, 4, base, "two stores to one word");
    if (agents[2].invalidations != counts + 1 || agents[2].last_invalidation_line != target >> 4)
      fail("the later of two stores to one word did not invalidate the earlier writer");
    if (agents[4].last_store_ack <= agents[2].last_store_ack)
      fail("the later of two stores to one word was acknowledged first");
    expect_read(5, target, 32'h4444_4444, "two stores to one word");

    // Core against fabric on one word, far enough apart that the order is known
    target = word(3, 4, 0, 0);
    agents[1].read(target);
    wait_idle(100, "read before the fabric write");
    fabric.write(make_write(4'h3, 16'(target << 2), 0, 2, INCR));
    wait_idle(200, "fabric write to a shared word");
    counts = total_invalidations();
    agents[3].store(target, 32'h3030_3030, 4'b1100);
    wait_idle(100, "core store after the fabric write");
    if (total_invalidations() != counts)
      fail("a core store after a fabric write invalidated a core");
    fabric.read(make_read(4'h4, 16'(target << 2), 0, 3, INCR));
    wait_idle(100, "fabric read after the core store");
  endtask

  // Run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    background_on = 0;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "smoke": test_smoke();
      "latency": test_latency();
      "workload": test_workload();
      "coherence": test_coherence();
      "partial": test_partial();
      "ecc": test_ecc();
      "axi": test_axi();
      "main_reset": test_main_reset();
      "apb_reset": test_apb_reset();
      "pending_full": test_pending_full();
      "random": test_random();
      "races": test_races();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_idle(2000, "end of the run");
    wait_cycles(50);
    if (!all_idle())
      fail("traffic appeared after the end of the run");
    $display("%0d cycles, %0d read halves checked, %0d invalidations, %0d held copies checked at store acknowledges",
             cycle, halves_checked, invalidations_seen, copies_checked);
    pass();
  end

endmodule
