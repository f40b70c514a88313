name,figure,value
link_partition,bench_cycles,75013
link_partition,bench_eject_latency_cycles,7
link_partition,bench_flits_per_cycle,3.884
link_partition,bench_flits_per_cycle_link_balanced,2.101
link_partition,bench_host_flits_per_cycle,0.896
link_partition,bench_host_flits_per_cycle_link_balanced,0.542
link_partition,bench_transit_latency_cycles,9
link_partition,bench_window_end_ns,40272
link_partition,bench_window_end_ns_link_balanced,84349
link_partition,bench_window_start_ns,37864
link_partition,bench_window_start_ns_link_balanced,80585
link_partition,cell_area_um2,6501.69
link_partition,core_area_um2,20126.3
link_partition,die_area_um2,20750.8
link_partition,excepted_endpoints,0
link_partition,exceptions,2
link_partition,hold_slack_ns,0.013206
link_partition,period_ns,1.176
link_partition,power_mw,59.0347
link_partition,setup_slack_ns,0.057272
link_partition,synth_cells,28492
link_partition,timed_endpoints,46316
link_partition,wire_length_um,412697
link_partition_eco,bench_cycles,74979
link_partition_eco,bench_eject_latency_cycles,7
link_partition_eco,bench_flits_per_cycle,3.876
link_partition_eco,bench_flits_per_cycle_link_balanced,2.079
link_partition_eco,bench_host_flits_per_cycle,0.898
link_partition_eco,bench_host_flits_per_cycle_link_balanced,0.54
link_partition_eco,bench_transit_latency_cycles,9
link_partition_eco,bench_window_end_ns,40272
link_partition_eco,bench_window_end_ns_link_balanced,84349
link_partition_eco,bench_window_start_ns,37864
link_partition_eco,bench_window_start_ns_link_balanced,80585
link_partition_eco,cell_area_um2,6523.43
link_partition_eco,core_area_um2,20126.3
link_partition_eco,die_area_um2,20750.8
link_partition_eco,excepted_endpoints,0
link_partition_eco,exceptions,2
link_partition_eco,hold_slack_ns,0.013206
link_partition_eco,period_ns,1.176
link_partition_eco,power_mw,59.2428
link_partition_eco,setup_slack_ns,0.053687
link_partition_eco,synth_cells,28506
link_partition_eco,timed_endpoints,46452
link_partition_eco,wire_length_um,450947
shuffle_top,bench_cycles,70940
shuffle_top,bench_eject_latency_cycles,7
shuffle_top,bench_flits_per_cycle,2.991
shuffle_top,bench_flits_per_cycle_link_balanced,2.067
shuffle_top,bench_host_flits_per_cycle,0.745
shuffle_top,bench_host_flits_per_cycle_link_balanced,0.541
shuffle_top,bench_transit_latency_cycles,9
shuffle_top,bench_window_end_ns,40272
shuffle_top,bench_window_end_ns_link_balanced,79628
shuffle_top,bench_window_start_ns,37864
shuffle_top,bench_window_start_ns_link_balanced,75865
shuffle_top,cell_area_um2,9191.01
shuffle_top,core_area_um2,108418
shuffle_top,die_area_um2,109877
shuffle_top,excepted_endpoints,344
shuffle_top,exceptions,17
shuffle_top,hold_slack_ns,0.005375
shuffle_top,max_delays_ns,11.176
shuffle_top,period_ns,1.176
shuffle_top,power_mw,256.217
shuffle_top,setup_slack_ns,0.07746
shuffle_top,synth_cells,31856
shuffle_top,timed_endpoints,73220
shuffle_top,wire_length_um,816271
shuffle_top_eco,bench_cycles,71969
shuffle_top_eco,bench_eject_latency_cycles,7
shuffle_top_eco,bench_flits_per_cycle,3.878
shuffle_top_eco,bench_flits_per_cycle_link_balanced,2.082
shuffle_top_eco,bench_host_flits_per_cycle,0.889
shuffle_top_eco,bench_host_flits_per_cycle_link_balanced,0.539
shuffle_top_eco,bench_transit_latency_cycles,9
shuffle_top_eco,bench_window_end_ns,40272
shuffle_top_eco,bench_window_end_ns_link_balanced,80838
shuffle_top_eco,bench_window_start_ns,37864
shuffle_top_eco,bench_window_start_ns_link_balanced,77075
shuffle_top_eco,cell_area_um2,9191.01
shuffle_top_eco,core_area_um2,108418
shuffle_top_eco,die_area_um2,109877
shuffle_top_eco,excepted_endpoints,344
shuffle_top_eco,exceptions,17
shuffle_top_eco,hold_slack_ns,0.005375
shuffle_top_eco,max_delays_ns,11.176
shuffle_top_eco,period_ns,1.176
shuffle_top_eco,power_mw,257.426
shuffle_top_eco,setup_slack_ns,0.079081
shuffle_top_eco,synth_cells,31856
shuffle_top_eco,timed_endpoints,73220
shuffle_top_eco,wire_length_um,816271
