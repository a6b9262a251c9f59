name,figure,value
rre,bench_cycles,13561
rre,bench_header_rate_all_engines_pct,100
rre,bench_header_rate_one_context_pct,50
rre,bench_header_rate_one_engine_pct,50
rre,bench_latency_max_cycles,11
rre,bench_throughput_pct,100
rre,cell_area_um2,19041.4
rre,core_area_um2,51777
rre,die_area_um2,53770.1
rre,excepted_endpoints,5092
rre,exceptions,17
rre,hold_slack_ns,0.009873
rre,max_delays_ns,0.714
rre,period_ns,0.714
rre,power_mw,72.301
rre,setup_slack_ns,0.017768
rre,synth_cells,78243
rre,timed_endpoints,189114
rre,wire_length_um,1.19498e+06
