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
