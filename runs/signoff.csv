name,figure,value
chcomp,bench_latency_cycles,7540.5
chcomp,bench_latency_max_cycles,8099
chcomp,bench_layer_cycles,4181
chcomp,bench_loop_cycles,8
chcomp,bench_report_interval_cycles,522.62
chcomp,cell_area_um2,4040.51
chcomp,core_area_um2,206419
chcomp,die_area_um2,206419
chcomp,excepted_endpoints,336
chcomp,exceptions,16
chcomp,hold_slack_ns,0.013658
chcomp,max_delays_ns,0.9042
chcomp,period_ns,0.9042
chcomp,power_mw,313.524
chcomp,setup_slack_ns,0.030588
chcomp,synth_cells,22264
chcomp,timed_endpoints,20860
chcomp,wire_length_um,325843
chcomp-eco1,bench_latency_cycles,7540.5
chcomp-eco1,bench_latency_max_cycles,8099
chcomp-eco1,bench_layer_cycles,4181
chcomp-eco1,bench_loop_cycles,8
chcomp-eco1,bench_report_interval_cycles,522.62
chcomp-eco1,cell_area_um2,4101.14
chcomp-eco1,core_area_um2,206419
chcomp-eco1,die_area_um2,206419
chcomp-eco1,excepted_endpoints,336
chcomp-eco1,exceptions,16
chcomp-eco1,hold_slack_ns,0.013658
chcomp-eco1,max_delays_ns,0.9042
chcomp-eco1,period_ns,0.9042
chcomp-eco1,power_mw,313.665
chcomp-eco1,setup_slack_ns,0.029622
chcomp-eco1,synth_cells,23180
chcomp-eco1,timed_endpoints,20994
chcomp-eco1,wire_length_um,331707
chcomp-eco2,bench_latency_cycles,7540.5
chcomp-eco2,bench_latency_max_cycles,8099
chcomp-eco2,bench_layer_cycles,4181
chcomp-eco2,bench_loop_cycles,8
chcomp-eco2,bench_report_interval_cycles,522.62
chcomp-eco2,cell_area_um2,4110.1
chcomp-eco2,core_area_um2,206419
chcomp-eco2,die_area_um2,206419
chcomp-eco2,excepted_endpoints,336
chcomp-eco2,exceptions,16
chcomp-eco2,hold_slack_ns,0.009366
chcomp-eco2,max_delays_ns,0.9042
chcomp-eco2,period_ns,0.9042
chcomp-eco2,power_mw,313.686
chcomp-eco2,setup_slack_ns,0.029589
chcomp-eco2,synth_cells,23180
chcomp-eco2,timed_endpoints,21128
chcomp-eco2,wire_length_um,332380
chcomp-eco3,bench_latency_cycles,7540.5
chcomp-eco3,bench_latency_max_cycles,8099
chcomp-eco3,bench_layer_cycles,4181
chcomp-eco3,bench_loop_cycles,8
chcomp-eco3,bench_report_interval_cycles,522.62
chcomp-eco3,cell_area_um2,4112.11
chcomp-eco3,core_area_um2,206419
chcomp-eco3,die_area_um2,206419
chcomp-eco3,excepted_endpoints,336
chcomp-eco3,exceptions,16
chcomp-eco3,hold_slack_ns,0.012454
chcomp-eco3,max_delays_ns,0.9042
chcomp-eco3,period_ns,0.9042
chcomp-eco3,power_mw,313.687
chcomp-eco3,setup_slack_ns,0.02959
chcomp-eco3,synth_cells,23839
chcomp-eco3,timed_endpoints,21128
chcomp-eco3,wire_length_um,332295
chcomp_engine,bench_latency_cycles,7540.5
chcomp_engine,bench_latency_max_cycles,8099
chcomp_engine,bench_layer_cycles,4181
chcomp_engine,bench_loop_cycles,8
chcomp_engine,bench_report_interval_cycles,522.62
chcomp_engine,cell_area_um2,7576.23
chcomp_engine,core_area_um2,20021
chcomp_engine,die_area_um2,20021
chcomp_engine,excepted_endpoints,0
chcomp_engine,exceptions,4
chcomp_engine,hold_slack_ns,0.010823
chcomp_engine,period_ns,0.9042
chcomp_engine,power_mw,38.001
chcomp_engine,setup_slack_ns,0.020873
chcomp_engine,synth_cells,44860
chcomp_engine,timed_endpoints,33210
chcomp_engine,wire_length_um,246171
