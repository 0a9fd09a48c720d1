name,figure,value
stq_bank,bench_drain_cycles_per_line,1.59
stq_bank,bench_load_latency_max_cycles,8
stq_bank,bench_load_latency_min_cycles,8
stq_bank,bench_request_rate_pct,100
stq_bank,cell_area_um2,393030
stq_bank,core_area_um2,1.30741e+06
stq_bank,die_area_um2,1.31633e+06
stq_bank,excepted_endpoints,630
stq_bank,exceptions,8
stq_bank,hold_slack_ns,0.093166
stq_bank,max_delays_ns,9.318
stq_bank,period_ns,7.518
stq_bank,power_mw,24.7984
stq_bank,setup_slack_ns,0.820744
stq_bank,synth_cells,13482
stq_bank,timed_endpoints,17025
stq_bank,wire_length_um,1.99317e+06
stq_top,bench_drain_cycles_per_line,1.59
stq_top,bench_load_latency_max_cycles,8
stq_top,bench_load_latency_min_cycles,8
stq_top,bench_request_rate_pct,100
stq_top,cell_area_um2,621476
stq_top,core_area_um2,2.42777e+07
stq_top,die_area_um2,2.42777e+07
stq_top,excepted_endpoints,1664
stq_top,exceptions,10
stq_top,hold_slack_ns,0.134748
stq_top,load_latency_spread_cycles,0
stq_top,max_delays_ns,7.5
stq_top,period_ns,7.518
stq_top,power_mw,131.341
stq_top,setup_slack_ns,0.498299
stq_top,synth_cells,25274
stq_top,timed_endpoints,25478
stq_top,wire_length_um,3.04331e+06
