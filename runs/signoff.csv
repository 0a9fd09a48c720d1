name,figure,value
stq_bank,bench_drain_cycles_per_line,2.51
stq_bank,bench_load_latency_max_cycles,8
stq_bank,bench_load_latency_min_cycles,8
stq_bank,bench_request_rate_pct,99.2
stq_bank,cell_area_um2,298692
stq_bank,core_area_um2,1.18727e+06
stq_bank,die_area_um2,1.1968e+06
stq_bank,excepted_endpoints,628
stq_bank,exceptions,8
stq_bank,hold_slack_ns,0.028941
stq_bank,max_delays_ns,9.318
stq_bank,period_ns,7.518
stq_bank,power_mw,22.0631
stq_bank,setup_slack_ns,0.691453
stq_bank,synth_cells,10241
stq_bank,timed_endpoints,14817
stq_bank,wire_length_um,1.73205e+06
stq_top,bench_drain_cycles_per_line,2.51
stq_top,bench_load_latency_max_cycles,8
stq_top,bench_load_latency_min_cycles,8
stq_top,bench_request_rate_pct,99.2
stq_top,cell_area_um2,500903
stq_top,core_area_um2,2.30316e+07
stq_top,die_area_um2,2.30316e+07
stq_top,excepted_endpoints,1624
stq_top,exceptions,10
stq_top,hold_slack_ns,0.134367
stq_top,load_latency_spread_cycles,0
stq_top,max_delays_ns,7.5
stq_top,period_ns,7.518
stq_top,power_mw,112.832
stq_top,setup_slack_ns,0.349103
stq_top,synth_cells,18392
stq_top,timed_endpoints,23840
stq_top,wire_length_um,2.31025e+06
