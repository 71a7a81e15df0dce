name,figure,value
chcomp_engine,bench_latency_cycles,7540.5
chcomp_engine,bench_latency_max_cycles,8099
chcomp_engine,bench_layer_cycles,4181
chcomp_engine,bench_loop_cycles,8
chcomp_engine,bench_report_interval_cycles,522.62
chcomp_engine,cell_area_um2,7568.83
chcomp_engine,core_area_um2,20021
chcomp_engine,die_area_um2,20021
chcomp_engine,excepted_endpoints,0
chcomp_engine,exceptions,4
chcomp_engine,hold_slack_ns,0.013329
chcomp_engine,period_ns,0.9042
chcomp_engine,power_mw,38.0365
chcomp_engine,setup_slack_ns,0.018508
chcomp_engine,synth_cells,44860
chcomp_engine,timed_endpoints,33210
chcomp_engine,wire_length_um,245956
