# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan shift runs with the chains enabled and the reset synchronizers
# bypassed, as the tester holds both controls high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {link_* apb_* scan_out*} -filter "direction == output"]
set_load 10 [get_ports host_* -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# link ports
set link_in [get_ports link_* -filter "direction == input"]
set link_out [get_ports link_* -filter "direction == output"]
set_input_delay {*}$core -max 420 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 420 $link_out
set_output_delay {*}$core -min 0 $link_out

# host streams
set host_in [get_ports host_* -filter "direction == input"]
set host_out [get_ports host_* -filter "direction == output"]
set_input_delay {*}$core -max 590 $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max 590 $host_out
set_output_delay {*}$core -min 0 $host_out

# scan ports
# chains 0 to 18 shift on clk and chain 19 on pclk
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend scan_core_in [get_ports "scan_in\[$chain\]"]
    lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 500 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 500 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out

# apb
set apb_in [get_ports apb_* -filter "direction == input"]
set apb_out [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb -max 4500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# pclk scan chain
set_input_delay {*}$apb -max 500 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 500 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[19]}]

# clock crossing
# the chains never cross between clocks, and the apb bridge synchronizers
# still see both clocks, which run unrelated in shift too. The bound of the
# functional mode is kept.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the two clocks have no phase relation, so a hold check across them means nothing
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# asynchronous resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# test_mode holds every synchronized reset released, so the resets reach only
# the first stages of their synchronizers and the apb side's copy of rst_n.
# The tester holds them steady through shift, and one shift period bounds them.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# scan_en holds every chain flop on its scan input, so the resets reach no
# captured input during shift and have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]
