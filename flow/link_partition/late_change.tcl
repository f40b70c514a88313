source flow/lib/common.tcl
set frozen_dir $::env(FROZEN)
set patch_file $::env(PATCH)

# the signed-off database, timed on its extracted wires
read_corner_libs
read_db $frozen_dir/final.odb
define_scenes
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

proc extract_and_time {stage} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $::flow_out/$stage.spef
    read_spef $::flow_out/$stage.spef
    read_constraints
    report_stage $stage
    set ::timed_stage $stage
}

proc route_and_count {} {
    lassign [split $::signal_layers -] bottom top
    set report $::flow_out/reports/eco.drc.rpt
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

extract_and_time eco_start

# what every instance was, to tell the change afterwards
set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [$inst getName]]} {
        continue
    }
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# the patch, line by line
set touched [dict create]
set new_cells {}
set spares_used {}
set spare_gates_used {}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_pin {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} {
        error "eco: $inst_name has no pin $pin_name"
    }
    return $pin
}

proc move_pin {pin net} {
    set old [$pin getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $pin disconnect
    }
    $pin connect $net
    dict set ::touched [$net getName] 1
}

set patch [open $patch_file]
set lines [split [read $patch] \n]
close $patch
foreach line $lines {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        flop {
            lassign $fields kind inst_name source register
            if {$source eq "spare"} {
                lappend spares_used $inst_name $register
            }
        }
        gate {
            lassign $fields kind inst_name source
            # a spare gate is kept from the repairs of the frozen flow until used
            [$block findInst $inst_name] setDoNotTouch 0
            lappend spare_gates_used $inst_name $source
        }
        cell {
            lassign $fields kind inst_name master_name x y
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $inst_name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend new_cells $inst_name
        }
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        connect {
            lassign $fields kind inst_name pin_name net_name
            move_pin [find_pin $inst_name $pin_name] [find_net $net_name]
        }
        rewire {
            lassign $fields kind inst_name pin_name net_name
            if {$inst_name eq "port"} {
                # an output port is rewired at the input of its port buffer
                set port [$block findBTerm $pin_name]
                set driver ""
                foreach pin [[$port getNet] getITerms] {
                    if {[$pin isOutputSignal]} {
                        set driver [$pin getInst]
                    }
                }
                if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                    error "eco: output $pin_name has no port buffer"
                }
                move_pin [$driver findITerm A] [find_net $net_name]
            } else {
                move_pin [find_pin $inst_name $pin_name] [find_net $net_name]
            }
        }
    }
}
global_connect
puts "eco: [llength $new_cells] cells added, [expr {[llength $spares_used] / 2}] spare flops and [expr {[llength $spare_gates_used] / 2}] spare gates used"

# gates of the old cones that now drive nothing, swept back to the registers
proc is_logic {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}
          && ![regexp {^(DFF|SDF|ICG|DHL|DLL|TAP)} $name] && ![string match spare_* [$inst getName]]}
}

set removed {}
set queue [dict keys $touched]
while {[llength $queue]} {
    set queue [lassign $queue net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    if {$driver ne "" && [is_logic $driver]} {
        set other_loads 0
        foreach pin [$driver getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
                foreach load [[$pin getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        incr other_loads
                    }
                }
            }
        }
        if {$other_loads} {
            continue
        }
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend queue [[$pin getNet] getName]
                dict set touched [[$pin getNet] getName] 1
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        set driver ""
    }
    if {$driver eq "" && [llength [$net getITerms]] == 0} {
        dict unset touched $net_name
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed] cells of the old cones removed"

# the new flops join the chains at the links nearest them, shared out so that
# the chains stay balanced and the partition stays fully scanned
proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

proc scan_driver {pin} {
    foreach other [[$pin getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

# the input that a cell on the scan path passes on: a flop's scan input, or
# the one input of a buffer
proc scan_input {inst} {
    set pin [$inst findITerm SI]
    if {$pin ne "NULL"} {
        return $pin
    }
    set inputs {}
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend inputs $other
        }
    }
    if {[llength $inputs] != 1} {
        error "eco: the scan path passes [$inst getName], which has [llength $inputs] inputs"
    }
    return [lindex $inputs 0]
}

# back along the scan path to the chain's scan input, remembering every cell passed
set chain_of [dict create]
proc chain_index {inst} {
    set path {}
    set index ""
    while {$index eq ""} {
        set name [$inst getName]
        if {[dict exists $::chain_of $name]} {
            set index [dict get $::chain_of $name]
            break
        }
        lappend path $name
        if {[llength $path] > 100000} {
            error "eco: the scan path of $name does not end"
        }
        set pin [scan_input $inst]
        foreach port [[$pin getNet] getBTerms] {
            if {[$port getIoType] ne "INPUT"} {
                continue
            }
            if {![regexp [format {^%s\[([0-9]+)\]$} $::scan_in_port] [$port getName] -> index]} {
                error "eco: the scan path of $name reaches port [$port getName]"
            }
        }
        if {$index eq ""} {
            set inst [scan_driver $pin]
            if {$inst eq ""} {
                error "eco: the scan path of [lindex $path end] has an undriven net"
            }
        }
    }
    foreach name $path {
        dict set ::chain_of $name $index
    }
    return $index
}

set new_flops [lmap {spare register} $spares_used { $block findInst $spare }]
set chain_x [expr {[tcl::mathop::+ {*}[lmap inst $new_flops { lindex [$inst getLocation] 0 }]] / [llength $new_flops]}]
set chain_y [expr {[tcl::mathop::+ {*}[lmap inst $new_flops { lindex [$inst getLocation] 1 }]] / [llength $new_flops]}]

# on each chain, the link between two flops nearest the new flops, one
# driving the other's scan input directly
set links [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [is_spare $inst]} {
        continue
    }
    set previous [scan_driver [$inst findITerm SI]]
    if {$previous eq "" || [$previous findITerm SI] eq "NULL" || [is_spare $previous]} {
        continue
    }
    set chain [chain_index $inst]
    set cost [expr {[distance $inst $chain_x $chain_y] + [distance $previous $chain_x $chain_y]}]
    if {![dict exists $links $chain] || $cost < [lindex [dict get $links $chain] 0]} {
        dict set links $chain [list $cost $previous $inst]
    }
}

# the stitching report of the frozen partition gives each chain's length
set source [open $frozen_dir/reports/scan_chains.txt]
set report_lines [split [string trimright [read $source] \n] \n]
close $source
set lengths [dict create]
foreach line $report_lines {
    if {![regexp {^chain (\d+) clock (\S+) flops (\d+) wire_um (\d+)$} $line -> chain clock flops wire]} {
        error "eco: unreadable line '$line' in $frozen_dir/reports/scan_chains.txt"
    }
    if {![dict exists $links $chain]} {
        error "eco: chain $chain has no link between two flops"
    }
    dict set lengths $chain $flops
}

# each new flop to the shortest chain, then the flops to chains nearest first
set quota [dict create]
foreach inst $new_flops {
    set shortest ""
    foreach chain [lsort -integer [dict keys $lengths]] {
        if {$shortest eq "" || [dict get $lengths $chain] < [dict get $lengths $shortest]} {
            set shortest $chain
        }
    }
    dict incr lengths $shortest
    dict incr quota $shortest
}
set pairs {}
foreach inst $new_flops {
    dict for {chain link} $links {
        if {[dict exists $quota $chain]} {
            lassign $link cost from to
            lassign [$from getLocation] from_x from_y
            lappend pairs [list [distance $inst $from_x $from_y] $chain $inst]
        }
    }
}
set members [dict create]
set placed [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair cost chain inst
    if {[dict exists $placed $inst] || [dict get $quota $chain] == 0} {
        continue
    }
    dict lappend members $chain $inst
    dict incr quota $chain -1
    dict set placed $inst 1
}

# along each chain, the nearest flop next from the link's first flop
set added_length [dict create]
dict for {chain flops} $members {
    lassign [dict get $links $chain] cost link_from link_to
    lassign [$link_from getLocation] last_x last_y
    set length [expr {-[distance $link_to $last_x $last_y]}]
    set order {}
    while {[llength $flops]} {
        set nearest [lindex $flops 0]
        foreach inst $flops {
            if {[distance $inst $last_x $last_y] < [distance $nearest $last_x $last_y]} {
                set nearest $inst
            }
        }
        incr length [distance $nearest $last_x $last_y]
        lassign [$nearest getLocation] last_x last_y
        lappend order $nearest
        set flops [lsearch -all -inline -not -exact $flops $nearest]
    }
    incr length [distance $link_to $last_x $last_y]
    dict set added_length $chain $length

    set enable [[$link_to findITerm SE] getNet]
    set previous [[$link_to findITerm SI] getNet]
    foreach inst $order {
        move_pin [$inst findITerm SE] $enable
        move_pin [$inst findITerm SI] $previous
        set previous [output_net $inst]
    }
    move_pin [$link_to findITerm SI] $previous
    puts "eco: [llength $order] new flops on chain $chain between [$link_from getName] and [$link_to getName]"
}

# tie cells whose spares are all in use
foreach inst [$block getInsts] {
    if {[string match spare_tie_* [$inst getName]]} {
        set net [[$inst findITerm L] getNet]
        if {[llength [$net getITerms]] == 1} {
            lappend removed [$inst getName]
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
    }
}

# the stitching report of this stage
set unit [$block getDbUnitsPerMicron]
set report [open $flow_out/reports/scan_chains.txt w]
foreach line $report_lines {
    regexp {^chain (\d+) clock (\S+) flops (\d+) wire_um (\d+)$} $line -> chain clock flops wire
    if {[dict exists $members $chain]} {
        set line [format "chain %d clock %s flops %d wire_um %.0f" $chain $clock \
            [expr {$flops + [llength [dict get $members $chain]]}] \
            [expr {$wire + double([dict get $added_length $chain]) / $unit}]]
    }
    puts $report $line
}
close $report

# only the new cells move, from the places near their connections that the patch gives
proc lock_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $::start_cells $name] 3]
        }
    }
}

# nets on every cell that is new, moved or resized since the start
proc changed_cell_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match FILLER* $name]} {
            continue
        }
        if {[dict exists $::start_cells $name]} {
            lassign [dict get $::start_cells $name] master x y
            if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} {
                continue
            }
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    return $nets
}

set rerouted [dict create]
proc clear_wires {nets} {
    set block [ord::get_db_block]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set ::rerouted $name 1
    }
}

lock_start_cells
detailed_placement
unlock_start_cells
global_connect
clear_wires [dict keys [dict merge $touched [changed_cell_nets]]]
global_route -end_incremental

set drc_count [route_and_count]
set antenna_count [check_antennas -report_file $flow_out/reports/eco.antenna.rpt]
if {$antenna_count > 0 || $drc_count > 0} {
    set drc_count [route_and_count]
    set antenna_count [check_antennas -report_file $flow_out/reports/eco.antenna.rpt]
}
extract_and_time eco_routed

# setup, hold and held nets on the extracted wires, as the routing stage's last round
set slow [corner_scenes ss]
set setup_worst [tcl::mathfunc::min {*}[lmap scene $slow { worst_slack -max -scene $scene }]]
set hold_worst [worst_slack -min]
set held [held_net_violations]
tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -violators}
set electrical [regexp -all {VIOLATED} $electrical]
puts "eco: extracted setup $setup_worst ps, hold $hold_worst ps, $electrical slew and load misses, $held on held nets"

# nets whose pins the repair changes, by their pin lists before and after
proc net_pins {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set found [$net getName] [lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]]
        }
    }
    return $found
}

if {$setup_worst < 0 || $hold_worst < $eco_hold_floor || $held || $electrical} {
    set before [net_pins]

    # the repair sizes and buffers only the change's own cells, because a
    # frozen cell that drives a net the patch joined would otherwise be resized
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }

    global_route -start_incremental
    if {$electrical} {
        repair_design
    }
    if {$held} {
        repair_held_nets
    }
    if {$setup_worst < 0} {
        repair_timing -setup -setup_margin $setup_margin -max_passes 20
    }
    # hold is padded only where it misses the floor, since the round would
    # otherwise pad unchanged paths that met it at sign-off
    if {[worst_slack -min] < $eco_hold_floor} {
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
    }
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    lock_start_cells
    detailed_placement
    unlock_start_cells
    global_connect
    set changed [changed_cell_nets]
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            dict set changed $name 1
        }
    }
    clear_wires [dict keys $changed]
    global_route -end_incremental
    set drc_count [route_and_count]
    set antenna_count [check_antennas -report_file $flow_out/reports/eco.antenna.rpt]
    extract_and_time eco_repaired
}

# fill, and the stage's own files under the names of the frozen flow
filler_placement $kit_fill_cells
global_connect
check_placement -verbose
report_stage final 0
save_stage final
write_verilog -remove_cells $kit_fill_cells $flow_out/final.v
file copy -force $flow_out/$timed_stage.spef $flow_out/route.spef

set stream [open $flow_out/final.stream.txt w]
puts $stream "tech $kit_dir/KLayout/asap7.lyt"
foreach file [concat [list $kit_tech_lef] [kit_cell_lefs $design_vts] [kit_macro_lefs $design_macros]] {
    puts $stream "lef $file"
}
foreach file [kit_cell_gds $design_vts] {
    puts $stream "gds $file"
}
foreach name $design_macros {
    puts $stream "empty $name"
}
close $stream

# what changed against the start
set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name]} {
        continue
    }
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start_cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[list $x $y] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set gone {}
foreach name [dict keys $start_cells] {
    if {![dict exists $present $name]} {
        lappend gone $name
    }
}

set cells [open $flow_out/reports/eco_cells.txt w]
foreach {kind names} [list added $added removed $gone resized $resized moved $moved] {
    foreach name [lsort $names] {
        puts $cells "$kind $name"
    }
}
foreach {spare register} $spares_used {
    puts $cells "spare $spare $register"
}
foreach {spare source} $spare_gates_used {
    puts $cells "spare_gate $spare $source"
}
close $cells

set summary [open $flow_out/reports/eco.summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [llength $gone]"
puts $summary "cells_resized [llength $resized]"
puts $summary "cells_moved [llength $moved]"
puts $summary "nets_rerouted [dict size $rerouted]"
puts $summary "spares_used [expr {[llength $spares_used] / 2}]"
puts $summary "spare_gates_used [expr {[llength $spare_gates_used] / 2}]"
puts $summary "antenna_violations $antenna_count"
puts $summary "drc_violations $drc_count"

# slack of each scene before the change and after its last round, in ps
proc read_figures {stage} {
    set file [open $::flow_out/reports/$stage.summary.txt]
    set figures [dict create]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $file
    return $figures
}
set start_figures [read_figures eco_start]
set end_figures [read_figures $timed_stage]
foreach name [dict keys $start_figures] {
    if {[regexp {_(wns|tns)_} $name]} {
        puts $summary "$name [dict get $start_figures $name] [dict get $end_figures $name]"
    }
}
close $summary
