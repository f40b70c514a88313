add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, block pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps every 2.7 um, because at 5.4 the rows crowded with hold buffers
# beside the transit files dropped 0.44 % of the 0.5 % that the partition has
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the SRAM supply pins run on M4, crossed by M5 straps that carry the 4 mW of each 256x128
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# the small SRAMs meet one or two M6 straps, so their 1 mW each came down
# through few vias and dropped 0.9 %. Straps every 0.54 um give them over
# four times the M6 crossings. They keep the 0.12 um width, because a wider
# strap gets vias whose M4 pad takes the pin's full 0.096 um height, an even
# multiple of the M4 width that the deck forbids (M4.W.3).
define_pdn_grid -name sram_small -voltage_domains CORE -macro -cells {fakeram7_64x.* fakeregfile.*} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram_small -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.4
add_pdn_connect -grid sram_small -layers {M4 M5}
add_pdn_connect -grid sram_small -layers {M5 M6}

pdngen
