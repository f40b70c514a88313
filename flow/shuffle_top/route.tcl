source flow/lib/common.tcl
load_stage cts
set_routing_layers -clock $clock_layers

# slew and load limits, again on the placement, since the setup repair after
# the tree takes out buffers on long nets into the partitions
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 50
detailed_placement
global_connect

# global route
tee -file $flow_out/reports/route.congestion.rpt {global_route -congestion_report_file $flow_out/reports/route.congestion.drc -verbose}
estimate_parasitics -global_routing
report_stage global_route

# repair on the global routes, which are then updated where cells changed
# repair_design is not run here, because on the routes it buffers thousands of
# nets into and over the partitions against crosstalk, which no limit asks for
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_passes 20
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired

# the router goes on from its own wires when a call leaves violations, which
# at the partitions' pin edges can take a second call
lassign [split $signal_layers -] bottom_layer top_layer
proc route_until_clean {bottom_layer top_layer} {
    set report $::flow_out/reports/route.drc.rpt
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
        set source [open $report]
        set violations [regexp -all -line {^violation type} [read $source]]
        close $source
        if {$violations == 0} {
            return
        }
    }
}

route_until_clean $bottom_layer $top_layer
check_antennas -report_file $flow_out/reports/route.antenna.rpt

# saved ahead of extraction, which drops the router's patches
save_stage route
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow_out/route.spef
read_spef $flow_out/route.spef

# a round of hold repair on the extracted wires, with room for sign-off's
# own extraction
if {[worst_slack -min] < $eco_hold_margin} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 30
    detailed_placement
    global_connect
    global_route -end_incremental
    route_until_clean $bottom_layer $top_layer
    check_antennas -report_file $flow_out/reports/route.antenna.rpt
    save_stage route
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $flow_out/route.spef
    read_spef $flow_out/route.spef
}
report_stage route

source scripts/port_clocks.tcl
report_port_clocks $flow_out/reports/route.port_clocks.txt [mode_scenes [lindex [flow_modes] 0]] $port_groups
