name,figure,value
rre,bench_cycles,13561
rre,bench_header_rate_all_engines_pct,100
rre,bench_header_rate_one_context_pct,50.16
rre,bench_header_rate_one_engine_pct,50.31
rre,bench_latency_max_cycles,11
rre,bench_throughput_pct,100
rre,cell_area_um2,21119.7
rre,core_area_um2,51777
rre,die_area_um2,53770.1
rre,excepted_endpoints,1124
rre,exceptions,18
rre,hold_slack_ns,0.011312
rre,max_delays_ns,0.714
rre,period_ns,0.714
rre,power_mw,71.4721
rre,setup_slack_ns,0.022543
rre,synth_cells,86638
rre,timed_endpoints,215566
rre,wire_length_um,1.20623e+06
