name,figure,value
apurimac_l2,bench_bank_accesses_per_kcycle,3193
apurimac_l2,bench_uncontended_read_latency,8
apurimac_l2,cell_area_um2,19668.7
apurimac_l2,core_area_um2,78727.3
apurimac_l2,die_area_um2,81170.2
apurimac_l2,excepted_endpoints,512
apurimac_l2,exceptions,14
apurimac_l2,hold_slack_ns,0.003392
apurimac_l2,max_delays_ns,1.111
apurimac_l2,period_ns,1.111
apurimac_l2,power_mw,91.5827
apurimac_l2,setup_slack_ns,-0.073035
apurimac_l2,synth_cells,100026
apurimac_l2,timed_endpoints,87934
apurimac_l2,wire_length_um,1.48406e+06
