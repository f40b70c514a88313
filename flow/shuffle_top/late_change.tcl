source flow/lib/common.tcl

# the frozen top's routed database, timed on the changed partition's views
read_corner_libs
read_db $::env(FROZEN)/route.odb
define_scenes
set clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow_out/route.spef
read_spef $flow_out/route.spef
report_stage frozen

# the frozen top keeps every cell and wire unless the new views miss setup or
# fall below the extracted hold margin of the frozen flow
set slow [corner_scenes ss]
set setup_worst [tcl::mathfunc::min {*}[lmap scene $slow { worst_slack -max -scene $scene }]]
set hold_worst [worst_slack -min]
puts "late change: setup $setup_worst ps, hold $hold_worst ps on the changed partition's views"

if {$setup_worst < 0 || $hold_worst < $eco_hold_margin} {
    global_route -start_incremental
    if {$setup_worst < 0} {
        repair_timing -setup -setup_margin $setup_margin -max_passes 20
    }
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 30
    detailed_placement
    global_connect
    global_route -end_incremental

    set report $flow_out/reports/route.drc.rpt
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
        set source [open $report]
        set violations [regexp -all -line {^violation type} [read $source]]
        close $source
        if {$violations == 0} {
            break
        }
    }
    check_antennas -report_file $flow_out/reports/route.antenna.rpt

    save_stage route
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $flow_out/route.spef
    read_spef $flow_out/route.spef
} else {
    save_stage route
}
report_stage route

source scripts/port_clocks.tcl
report_port_clocks $flow_out/reports/route.port_clocks.txt [mode_scenes [lindex [flow_modes] 0]] $port_groups
