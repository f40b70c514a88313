set block $::env(BLOCK)
set out $::env(OUT)
source flow/lib/kit.tcl
source flow/$block/setup.tcl

set libs [concat [kit_libs SS $design_vts] [kit_macro_libs $design_macros]]
if {[info exists design_block_libs]} {
    lappend libs {*}[dict get $design_block_libs ss]
}
foreach file $libs {
    read_liberty $file
}

set rtl_options {}
foreach parameter $design_parameters {
    lappend rtl_options -parameter $parameter
}
if {[info exists design_blackboxes]} {
    foreach module $design_blackboxes {
        lappend rtl_options -blackbox $module
    }
}
read_rtl -top $design_top {*}$rtl_options {*}$::env(RTL)

# the chains drive the scan outputs only after layout
remove_ports scan_out
write_reference -findings $out/in/ref.findings $out/in/ref.v

set job [open $out/job.yaml w]
puts $job "input_paths: \['in/ref.v', 'in/net.v'\]"
puts $job "verilog_design1_top: $design_top"
puts $job "verilog_design2_top: $design_top"
puts $job "liberty_files: \[[join [lmap file $libs { format '%s' $file }] {, }]\]"
puts $job "mode: replace"
# an x of the RTL may take any value that serves, as in the sign-off's rtl
# check: the local queue reads its fetch budget table at an index that a
# carry-over never forms (three flits held), and with the x left free the
# search finds no relation for the fetch budget register and ends undecided
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
set clocks [expr {[info exists design_clocks] ? $design_clocks : {clk}}]
puts $job "clock: \[[join $clocks {, }]\]"
# glitches and crossings between clocks are left to the crossing checks
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: 1800"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
