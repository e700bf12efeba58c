source flow/load.tcl
load_stage $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M9, which are the block's supply pins. M8 runs parallel to the
# rails, so M8 straps over the cell rows would block the via stacks of every rail beneath them
# (PDN-0178) and are kept to the macros.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# VDD and VSS straps alternate every 5.4 um, so that each 14 um channel beside the banks holds one of
# each. With the pair 4.9 um apart, the west channel's VSS strap overhung the bank halo and got no
# via stack, and VSS dropped 2.77% at its far end (F2).
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.44
add_pdn_connect -grid core -layers {M1 M2}

# Rails join M9 through narrow via stacks, two cuts wide, so that M3 to M7 lose few tracks.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# M5 and M8 straps over every macro
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_256x256} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid macros -layers {M4 M5}
# At most four rows of cuts where an M5 strap crosses an M8 strap: a full array across the 1.6 um of
# M8 left M6 pads 1.55 um tall, against the deck's 640 nm on M6 (M6.W.2, 1,680 shapes over the
# macros, 25 of them in the windows of sign-off run F1).
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 4
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# The platform leaves M8 and M9 without resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
