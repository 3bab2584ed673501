name,figure,value
apurimac_l2,bench_bank_accesses_per_kcycle,3193
apurimac_l2,bench_uncontended_read_latency,8
apurimac_l2,cell_area_um2,19701.1
apurimac_l2,core_area_um2,78727.3
apurimac_l2,die_area_um2,81170.2
apurimac_l2,excepted_endpoints,516
apurimac_l2,exceptions,14
apurimac_l2,hold_slack_ns,0.0027
apurimac_l2,max_delays_ns,1.111
apurimac_l2,period_ns,1.111
apurimac_l2,power_mw,91.235
apurimac_l2,setup_slack_ns,-0.0766
apurimac_l2,synth_cells,100333
apurimac_l2,timed_endpoints,87970
apurimac_l2,wire_length_um,1.47023e+06
