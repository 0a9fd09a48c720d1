name,figure,value
stq_bank,bench_drain_cycles_per_line,1.84
stq_bank,bench_load_latency_max_cycles,8
stq_bank,bench_load_latency_min_cycles,8
stq_bank,bench_request_rate_pct,100
stq_bank,cell_area_um2,377223
stq_bank,core_area_um2,1.29328e+06
stq_bank,die_area_um2,1.30219e+06
stq_bank,excepted_endpoints,628
stq_bank,exceptions,8
stq_bank,hold_slack_ns,0.133907
stq_bank,max_delays_ns,9.318
stq_bank,period_ns,7.518
stq_bank,power_mw,22.5447
stq_bank,setup_slack_ns,0.742149
stq_bank,synth_cells,13192
stq_bank,timed_endpoints,16571
stq_bank,wire_length_um,1.94832e+06
stq_top,bench_drain_cycles_per_line,1.84
stq_top,bench_load_latency_max_cycles,8
stq_top,bench_load_latency_min_cycles,8
stq_top,bench_request_rate_pct,100
stq_top,cell_area_um2,622702
stq_top,core_area_um2,2.42025e+07
stq_top,die_area_um2,2.42025e+07
stq_top,excepted_endpoints,1624
stq_top,exceptions,10
stq_top,hold_slack_ns,0.139584
stq_top,load_latency_spread_cycles,0
stq_top,max_delays_ns,7.5
stq_top,period_ns,7.518
stq_top,power_mw,121.612
stq_top,setup_slack_ns,0.452461
stq_top,synth_cells,24973
stq_top,timed_endpoints,25390
stq_top,wire_length_um,2.97505e+06
stq_top_eco,bench_drain_cycles_per_line,1.84
stq_top_eco,bench_load_latency_max_cycles,8
stq_top_eco,bench_load_latency_min_cycles,8
stq_top_eco,bench_request_rate_pct,100
stq_top_eco,cell_area_um2,625870
stq_top_eco,core_area_um2,2.42025e+07
stq_top_eco,die_area_um2,2.42025e+07
stq_top_eco,excepted_endpoints,1664
stq_top_eco,exceptions,10
stq_top_eco,hold_slack_ns,0.13959
stq_top_eco,load_latency_spread_cycles,0
stq_top_eco,max_delays_ns,7.5
stq_top_eco,period_ns,7.518
stq_top_eco,power_mw,121.782
stq_top_eco,setup_slack_ns,0.450147
stq_top_eco,synth_cells,25109
stq_top_eco,timed_endpoints,25504
stq_top_eco,wire_length_um,3.00065e+06
