name,figure,value
link_partition,bench_cycles,71459
link_partition,bench_eject_latency_cycles,7
link_partition,bench_flits_per_cycle,3.862
link_partition,bench_flits_per_cycle_link_balanced,2.076
link_partition,bench_host_flits_per_cycle,0.95
link_partition,bench_host_flits_per_cycle_link_balanced,0.541
link_partition,bench_transit_latency_cycles,9
link_partition,bench_window_end_ns,37337
link_partition,bench_window_end_ns_link_balanced,80218
link_partition,bench_window_start_ns,35154
link_partition,bench_window_start_ns_link_balanced,76455
link_partition,cell_area_um2,6484.63
link_partition,core_area_um2,20126.3
link_partition,die_area_um2,20750.8
link_partition,excepted_endpoints,0
link_partition,exceptions,2
link_partition,hold_slack_ns,0.009842
link_partition,period_ns,1.176
link_partition,power_mw,59.0564
link_partition,setup_slack_ns,0.062014
link_partition,synth_cells,28399
link_partition,timed_endpoints,46328
link_partition,wire_length_um,417054
link_partition_eco,bench_cycles,70974
link_partition_eco,bench_eject_latency_cycles,7
link_partition_eco,bench_flits_per_cycle,3.862
link_partition_eco,bench_flits_per_cycle_link_balanced,2.096
link_partition_eco,bench_host_flits_per_cycle,0.95
link_partition_eco,bench_host_flits_per_cycle_link_balanced,0.542
link_partition_eco,bench_transit_latency_cycles,9
link_partition_eco,bench_window_end_ns,37337
link_partition_eco,bench_window_end_ns_link_balanced,79639
link_partition_eco,bench_window_start_ns,35154
link_partition_eco,bench_window_start_ns_link_balanced,75876
link_partition_eco,cell_area_um2,6505.76
link_partition_eco,core_area_um2,20126.3
link_partition_eco,die_area_um2,20750.8
link_partition_eco,excepted_endpoints,0
link_partition_eco,exceptions,2
link_partition_eco,hold_slack_ns,0.00984
link_partition_eco,period_ns,1.176
link_partition_eco,power_mw,59.118
link_partition_eco,setup_slack_ns,0.059857
link_partition_eco,synth_cells,28540
link_partition_eco,timed_endpoints,46396
link_partition_eco,wire_length_um,427832
shuffle_top,bench_cycles,69588
shuffle_top,bench_eject_latency_cycles,7
shuffle_top,bench_flits_per_cycle,3.862
shuffle_top,bench_flits_per_cycle_link_balanced,2.066
shuffle_top,bench_host_flits_per_cycle,0.95
shuffle_top,bench_host_flits_per_cycle_link_balanced,0.541
shuffle_top,bench_transit_latency_cycles,9
shuffle_top,bench_window_end_ns,37337
shuffle_top,bench_window_end_ns_link_balanced,78029
shuffle_top,bench_window_start_ns,35154
shuffle_top,bench_window_start_ns_link_balanced,74266
shuffle_top,cell_area_um2,8160.99
shuffle_top,core_area_um2,108418
shuffle_top,die_area_um2,109877
shuffle_top,excepted_endpoints,344
shuffle_top,exceptions,17
shuffle_top,hold_slack_ns,0.004644
shuffle_top,max_delays_ns,11.176
shuffle_top,period_ns,1.176
shuffle_top,power_mw,255.114
shuffle_top,setup_slack_ns,0.107683
shuffle_top,synth_cells,29138
shuffle_top,timed_endpoints,64924
shuffle_top,wire_length_um,732687
shuffle_top_eco,bench_cycles,74817
shuffle_top_eco,bench_eject_latency_cycles,7
shuffle_top_eco,bench_flits_per_cycle,3.862
shuffle_top_eco,bench_flits_per_cycle_link_balanced,2.373
shuffle_top_eco,bench_host_flits_per_cycle,0.95
shuffle_top_eco,bench_host_flits_per_cycle_link_balanced,0.601
shuffle_top_eco,bench_transit_latency_cycles,9
shuffle_top_eco,bench_window_end_ns,37337
shuffle_top_eco,bench_window_end_ns_link_balanced,82919
shuffle_top_eco,bench_window_start_ns,35154
shuffle_top_eco,bench_window_start_ns_link_balanced,79155
shuffle_top_eco,cell_area_um2,8160.99
shuffle_top_eco,core_area_um2,108418
shuffle_top_eco,die_area_um2,109877
shuffle_top_eco,excepted_endpoints,344
shuffle_top_eco,exceptions,17
shuffle_top_eco,hold_slack_ns,0.004644
shuffle_top_eco,max_delays_ns,11.176
shuffle_top_eco,period_ns,1.176
shuffle_top_eco,power_mw,250.46
shuffle_top_eco,setup_slack_ns,0.107683
shuffle_top_eco,synth_cells,29138
shuffle_top_eco,timed_endpoints,64924
shuffle_top_eco,wire_length_um,732687
