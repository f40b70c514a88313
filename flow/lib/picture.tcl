set flow_block $::env(BLOCK)
set flow_out $::env(OUT)
source flow/lib/kit.tcl
source flow/$flow_block/setup.tcl

read_lef $kit_tech_lef
foreach file [concat [kit_cell_lefs $design_vts] [kit_macro_lefs $design_macros]] {
    read_lef $file
}
read_def $flow_out/$::env(STAGE).def

# cells, macros and pins, without the supply grid
set ::picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width $::picture_width $::flow_out/$::env(STAGE).png
}
gui::show $view false
