name,figure,value
link_partition,bench_cycles,14214
link_partition,bench_eject_latency_cycles,7
link_partition,bench_flits_per_cycle,3.579
link_partition,bench_host_flits_per_cycle,0.847
link_partition,bench_transit_latency_cycles,9
link_partition,bench_window_end_ns,12575
link_partition,bench_window_start_ns,10167
link_partition,cell_area_um2,6412.05
link_partition,core_area_um2,22059.7
link_partition,die_area_um2,22713.1
link_partition,excepted_endpoints,0
link_partition,exceptions,2
link_partition,hold_slack_ns,0.007794
link_partition,period_ns,1.176
link_partition,power_mw,52.8866
link_partition,setup_slack_ns,0.069612
link_partition,synth_cells,27938
link_partition,timed_endpoints,46224
link_partition,wire_length_um,380130
shuffle_top,bench_cycles,14256
shuffle_top,bench_eject_latency_cycles,7
shuffle_top,bench_flits_per_cycle,3.558
shuffle_top,bench_host_flits_per_cycle,0.879
shuffle_top,bench_transit_latency_cycles,9
shuffle_top,bench_window_end_ns,12575
shuffle_top,bench_window_start_ns,10167
shuffle_top,cell_area_um2,8043.54
shuffle_top,core_area_um2,117400
shuffle_top,die_area_um2,118917
shuffle_top,excepted_endpoints,344
shuffle_top,exceptions,17
shuffle_top,hold_slack_ns,0.00445
shuffle_top,max_delays_ns,11.176
shuffle_top,period_ns,1.176
shuffle_top,power_mw,7.83172
shuffle_top,setup_slack_ns,0.1385
shuffle_top,synth_cells,28895
shuffle_top,timed_endpoints,64788
shuffle_top,wire_length_um,718199
