source flow/lib/common.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
set views $flow_out/views
file mkdir $views

# one corner in the session, or every view would take the slow corner's clock-to-output
set libraries [concat [kit_libs [string toupper $corner] $design_vts] [kit_macro_libs $design_macros]]
if {[info exists design_block_libs]} {
    lappend libraries {*}[dict get $design_block_libs $corner]
}
foreach file $libraries {
    read_liberty $file
}
read_db $flow_out/$stage.odb
set ::clock_tree_built [expr {$stage ni {floorplan place}}]

# the model would count a port's driving cell into every arc, so its SDC has none
set source [open $design_sdc]
set model_sdc $views/model_$corner.sdc
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $model_sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $kit_rc
tool_step parasitics

# the kit has one set of extraction rules, so the corners differ only by the cells
set spef $views/${design_top}_$corner.spef
if {$stage in {route final}} {
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement -spef_file $spef
}

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $views/${design_top}_$corner.lib
if {$corner eq "ss"} {
    # the default bloat lays obstructions over pins near the edge's straps,
    # which the router of the level above can then not reach
    write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
    write_verilog -remove_cells $kit_fill_cells $views/$design_top.v
}
