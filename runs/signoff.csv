name,figure,value
link_partition,bench_cycles,72989
link_partition,bench_eject_latency_cycles,7
link_partition,bench_flits_per_cycle,3.884
link_partition,bench_flits_per_cycle_link_balanced,2.083
link_partition,bench_host_flits_per_cycle,0.912
link_partition,bench_host_flits_per_cycle_link_balanced,0.54
link_partition,bench_transit_latency_cycles,9
link_partition,bench_window_end_ns,40272
link_partition,bench_window_end_ns_link_balanced,81939
link_partition,bench_window_start_ns,37864
link_partition,bench_window_start_ns_link_balanced,78176
link_partition,cell_area_um2,6447.1
link_partition,core_area_um2,20126.3
link_partition,die_area_um2,20750.8
link_partition,excepted_endpoints,0
link_partition,exceptions,2
link_partition,hold_slack_ns,0.009397
link_partition,period_ns,1.176
link_partition,power_mw,59.2194
link_partition,setup_slack_ns,0.050008
link_partition,synth_cells,28371
link_partition,timed_endpoints,46328
link_partition,wire_length_um,407935
link_partition_eco,bench_cycles,69877
link_partition_eco,bench_eject_latency_cycles,7
link_partition_eco,bench_flits_per_cycle,3.798
link_partition_eco,bench_flits_per_cycle_link_balanced,2.091
link_partition_eco,bench_host_flits_per_cycle,0.898
link_partition_eco,bench_host_flits_per_cycle_link_balanced,0.541
link_partition_eco,bench_transit_latency_cycles,9
link_partition_eco,bench_window_end_ns,40272
link_partition_eco,bench_window_end_ns_link_balanced,78309
link_partition_eco,bench_window_start_ns,37864
link_partition_eco,bench_window_start_ns_link_balanced,74545
link_partition_eco,cell_area_um2,6468.91
link_partition_eco,core_area_um2,20126.3
link_partition_eco,die_area_um2,20750.8
link_partition_eco,excepted_endpoints,0
link_partition_eco,exceptions,2
link_partition_eco,hold_slack_ns,0.0094
link_partition_eco,period_ns,1.176
link_partition_eco,power_mw,58.9618
link_partition_eco,setup_slack_ns,0.048212
link_partition_eco,synth_cells,28702
link_partition_eco,timed_endpoints,46464
link_partition_eco,wire_length_um,418315
shuffle_top,bench_cycles,71918
shuffle_top,bench_eject_latency_cycles,7
shuffle_top,bench_flits_per_cycle,3.86
shuffle_top,bench_flits_per_cycle_link_balanced,2.087
shuffle_top,bench_host_flits_per_cycle,0.914
shuffle_top,bench_host_flits_per_cycle_link_balanced,0.541
shuffle_top,bench_transit_latency_cycles,9
shuffle_top,bench_window_end_ns,40272
shuffle_top,bench_window_end_ns_link_balanced,80738
shuffle_top,bench_window_start_ns,37864
shuffle_top,bench_window_start_ns_link_balanced,76975
shuffle_top,cell_area_um2,9068.91
shuffle_top,core_area_um2,108418
shuffle_top,die_area_um2,109877
shuffle_top,excepted_endpoints,344
shuffle_top,exceptions,17
shuffle_top,hold_slack_ns,0.005698
shuffle_top,max_delays_ns,11.176
shuffle_top,period_ns,1.176
shuffle_top,power_mw,256.94
shuffle_top,setup_slack_ns,0.112105
shuffle_top,synth_cells,31768
shuffle_top,timed_endpoints,73196
shuffle_top,wire_length_um,805838
shuffle_top_eco,bench_cycles,72964
shuffle_top_eco,bench_eject_latency_cycles,7
shuffle_top_eco,bench_flits_per_cycle,3.864
shuffle_top_eco,bench_flits_per_cycle_link_balanced,2.083
shuffle_top_eco,bench_host_flits_per_cycle,0.914
shuffle_top_eco,bench_host_flits_per_cycle_link_balanced,0.541
shuffle_top_eco,bench_transit_latency_cycles,9
shuffle_top_eco,bench_window_end_ns,40272
shuffle_top_eco,bench_window_end_ns_link_balanced,80738
shuffle_top_eco,bench_window_start_ns,37864
shuffle_top_eco,bench_window_start_ns_link_balanced,76975
shuffle_top_eco,cell_area_um2,9068.91
shuffle_top_eco,core_area_um2,108418
shuffle_top_eco,die_area_um2,109877
shuffle_top_eco,excepted_endpoints,344
shuffle_top_eco,exceptions,17
shuffle_top_eco,hold_slack_ns,0.005698
shuffle_top_eco,max_delays_ns,11.176
shuffle_top_eco,period_ns,1.176
shuffle_top_eco,power_mw,255.909
shuffle_top_eco,setup_slack_ns,0.112105
shuffle_top_eco,synth_cells,31768
shuffle_top_eco,timed_endpoints,73196
shuffle_top_eco,wire_length_um,805838
