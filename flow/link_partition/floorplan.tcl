# outline and rows
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc macro_width {master} {
    set lib_master [[ord::get_db] findMaster $master]
    expr {double([$lib_master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc macro_height {master} {
    set lib_master [[ord::get_db] findMaster $master]
    expr {double([$lib_master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# macro pins sit on M4 tracks when the origin is on the 48 nm grid
proc below_on_grid {value} {
    expr {floor($value / 0.048 + 1e-6) * 0.048}
}

proc above_on_grid {value} {
    expr {ceil($value / 0.048 - 1e-6) * 0.048}
}

# local queue pair against the north edge, the eastern one mirrored to face the port column
set queue_width [macro_width fakeram_256x128]
set queue_y [below_on_grid [expr {$core_top - [macro_height fakeram_256x128]}]]
set queue_east_x [expr {$core_right - $port_column - $queue_width}]
set queue_west_x [expr {$queue_east_x - $queue_width}]
lassign [macros_of fakeram_256x128] queue_west queue_east
place_macro -macro_name $queue_west -location [list $queue_west_x $queue_y] -orientation R0
place_macro -macro_name $queue_east -location [list $queue_east_x $queue_y] -orientation MY

# link table west of the pair, facing it across a shared channel
set link_width [macro_width fakeram7_256x32]
set link_x [expr {$queue_west_x - $macro_channel - $link_width}]
set link_y [below_on_grid [expr {$core_top - [macro_height fakeram7_256x32]}]]
place_macro -macro_name [lindex [macros_of fakeram7_256x32] 0] -location [list $link_x $link_y] -orientation MY

# pointer and phase tables next along the north edge, facing the admission logic
set pointer_width [macro_width fakeram7_64x28]
set pointer_x [expr {$link_x - $macro_channel - $pointer_width}]
set pointer_y [below_on_grid [expr {$core_top - [macro_height fakeram7_64x28]}]]
place_macro -macro_name [lindex [macros_of fakeram7_64x28] 0] -location [list $pointer_x $pointer_y] -orientation R0
set phase_x [expr {$pointer_x - $macro_channel - [macro_width fakeram7_64x21]}]
set phase_y [below_on_grid [expr {$core_top - [macro_height fakeram7_64x21]}]]
place_macro -macro_name [lindex [macros_of fakeram7_64x21] 0] -location [list $phase_x $phase_y] -orientation R0

# transit files against the south edge, two back to back pairs
set file_width [macro_width fakeregfile_64x64]
set file_x [expr {$core_margin + $file_offset}]
set file_y [above_on_grid $core_margin]
set orientation R0
foreach name [macros_of fakeregfile_64x64] {
    place_macro -macro_name $name -location [list $file_x $file_y] -orientation $orientation
    if {$orientation eq "R0"} {
        set file_x [expr {$file_x + $file_width}]
        set orientation MY
    } else {
        set file_x [expr {$file_x + $file_width + $macro_channel}]
        set orientation R0
    }
}

# rows stay free at each pin edge for hold buffers
set unit [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $unit}]
    set x1 [expr {double([$box xMax]) / $unit}]
    set y0 [expr {double([$box yMin]) / $unit}]
    set y1 [expr {double([$box yMax]) / $unit}]
    if {[$inst getOrient] in {R0 MX}} {
        set region [list [expr {max($core_margin, $x0 - $hold_strip)}] $y0 $x0 $y1]
    } else {
        set region [list $x1 $y0 [expr {min($core_right, $x1 + $hold_strip)}] $y1]
    }
    create_blockage -region $region -soft
}

# pins, link side west and spine side east, each bus kept whole and in order
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    lsort -unique -dictionary $names
}

proc constrain_buses {names} {
    set buses {}
    foreach name $names {
        regsub {\[[0-9]+\]$} $name {} bus
        dict lappend buses $bus $name
    }
    dict for {bus bits} $buses {
        if {[llength $bits] > 1} {
            set_io_pin_constraint -group -order -pin_names [lsort -dictionary $bits]
        }
    }
}

set west_pins [ports_matching $pin_west]
set east_pins [ports_matching $pin_east]
set west_from [expr {$die_height * $link_span_from}]
set west_to [expr {$die_height * $link_span_to}]
set east_from [expr {$die_height * $spine_span_from}]
set east_to [expr {$die_height * $spine_span_to}]
set_io_pin_constraint -pin_names $west_pins -region left:$west_from-$west_to
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $east_pins clk] -region right:$east_from-$east_to
constrain_buses $west_pins
constrain_buses $east_pins
place_pin -pin_name clk -layer [lindex $pin_layers_horizontal 0] -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary
# a free track between pins, since pins on adjacent tracks left the top's
# router with end-of-line and short markers at the partition edge
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2 \
    -min_distance 2 -min_distance_in_tracks

# well taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $row_halo -halo_width_y $row_halo
