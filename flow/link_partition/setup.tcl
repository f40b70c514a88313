set design_top link_partition
set design_clocks {clk}

# synthesis
set design_parameters {DESTINATIONS=64}
set design_vts {R L SL}
set design_macros {fakeregfile_64x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeram7_64x21}
set design_sdc constraints/link_partition/func.sdc

# layout is timed and repaired in both modes, at every corner that sign-off reads
set design_corners {ss tt ff}
set design_modes {
    func constraints/link_partition/func.sdc
    shift constraints/link_partition/shift.sdc
}

# floorplan
# the outline holds the routed cells and macros at 54% of the core, rounded
# up to the site and row grid
set die_width 167.076
set die_height 124.2
set core_margin 1.08
set utilization_target 54
set signal_layers M2-M6
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo 1.08

# macro plan
set port_column 15
set macro_channel 10
set file_offset 12
set hold_strip 5

# pin plan, as fractions of the die height
set pin_west {rx_* tx_* up peer_up}
set pin_east {spine_* clk rst_n link_id* scan_*}
set link_span_from 0.1667
set link_span_to 0.8333
set spine_span_from 0.0
# with a free track between pins the spine pins need 55% of the inner edge
set spine_span_to 0.55

# placement
set place_density 0.5

# clock tree, and the port groups whose registers the clock report follows
set clock_layers M4-M6
set port_groups [list link $pin_west spine $pin_east]

# timing repair, with room for what extraction and sign-off take off and for
# flat timing at the top
set setup_margin 20
set hold_margin 10
set eco_hold_floor 8

# routing. No layer is over 29 % used on the congestion map and detailed
# routing closes in five passes, so no capacity is kept back.
set route_adjustments {}

# scan
set scan_chains {clk 4}
set scan_sync_first_stages {*first_stage*}

# spares near the admission unit
set spare_anchor {*u_admission*}
