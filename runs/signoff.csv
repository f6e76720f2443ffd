name,figure,value
rte,bench_lookup_latency,10
rte,bench_lookups_per_kcycle,1000
rte,bench_merge_words_per_kcycle,3995
rte,cell_area_um2,567.249
rte,core_area_um2,157519
rte,die_area_um2,158442
rte,excepted_endpoints,126
rte,exceptions,12
rte,hold_slack_ns,0.007249
rte,lookup_latency_spread,0
rte,max_delays_ns,0.943
rte,period_ns,0.943
rte,power_mw,186.261
rte,setup_slack_ns,0.057336
rte,synth_cells,1618
rte,timed_endpoints,3763
rte,wire_length_um,133738
rte_b,bench_lookup_latency,10
rte_b,bench_lookups_per_kcycle,1000
rte_b,bench_merge_words_per_kcycle,3995
rte_b,cell_area_um2,567.249
rte_b,core_area_um2,157519
rte_b,die_area_um2,158442
rte_b,excepted_endpoints,126
rte_b,exceptions,12
rte_b,hold_slack_ns,0.007249
rte_b,lookup_latency_spread,0
rte_b,max_delays_ns,0.943
rte_b,period_ns,0.943
rte_b,power_mw,186.288
rte_b,setup_slack_ns,0.057336
rte_b,synth_cells,1618
rte_b,timed_endpoints,3763
rte_b,wire_length_um,133738
rte_planner,bench_lookup_latency,10
rte_planner,bench_lookups_per_kcycle,1000
rte_planner,bench_merge_words_per_kcycle,3995
rte_planner,cell_area_um2,2149.84
rte_planner,core_area_um2,6616.87
rte_planner,die_area_um2,6981.6
rte_planner,excepted_endpoints,1584
rte_planner,exceptions,14
rte_planner,hold_slack_ns,0.003208
rte_planner,max_delays_ns,0.943
rte_planner,period_ns,0.943
rte_planner,power_mw,12.1398
rte_planner,setup_slack_ns,0.015234
rte_planner,synth_cells,11146
rte_planner,timed_endpoints,12342
rte_planner,wire_length_um,62361.1
rte_planner_b,bench_lookup_latency,10
rte_planner_b,bench_lookups_per_kcycle,1000
rte_planner_b,bench_merge_words_per_kcycle,3995
rte_planner_b,cell_area_um2,2149.84
rte_planner_b,core_area_um2,6616.87
rte_planner_b,die_area_um2,6981.6
rte_planner_b,excepted_endpoints,1584
rte_planner_b,exceptions,14
rte_planner_b,hold_slack_ns,0.003122
rte_planner_b,max_delays_ns,0.943
rte_planner_b,period_ns,0.943
rte_planner_b,power_mw,12.1412
rte_planner_b,setup_slack_ns,0.015185
rte_planner_b,synth_cells,11151
rte_planner_b,timed_endpoints,12343
rte_planner_b,wire_length_um,62875.5
rte_slice,bench_lookup_latency,10
rte_slice,bench_lookups_per_kcycle,1000
rte_slice,bench_merge_words_per_kcycle,3995
rte_slice,cell_area_um2,2177.45
rte_slice,core_area_um2,25947.7
rte_slice,die_area_um2,26710.6
rte_slice,excepted_endpoints,204
rte_slice,exceptions,6
rte_slice,hold_slack_ns,0.003349
rte_slice,max_delays_ns,0.943
rte_slice,period_ns,0.943
rte_slice,power_mw,42.4492
rte_slice,setup_slack_ns,0.009653
rte_slice,synth_cells,11186
rte_slice,timed_endpoints,12271
rte_slice,wire_length_um,212792
rte_slice_b,bench_lookup_latency,10
rte_slice_b,bench_lookups_per_kcycle,1000
rte_slice_b,bench_merge_words_per_kcycle,3995
rte_slice_b,cell_area_um2,2177.45
rte_slice_b,core_area_um2,25947.7
rte_slice_b,die_area_um2,26710.6
rte_slice_b,excepted_endpoints,204
rte_slice_b,exceptions,6
rte_slice_b,hold_slack_ns,0.003349
rte_slice_b,max_delays_ns,0.943
rte_slice_b,period_ns,0.943
rte_slice_b,power_mw,42.4553
rte_slice_b,setup_slack_ns,0.009665
rte_slice_b,synth_cells,15760
rte_slice_b,timed_endpoints,12271
rte_slice_b,wire_length_um,213232
