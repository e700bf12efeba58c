set corners {ss ff}
set ::clock_tree_built 1
source flow/load.tcl
load_stage $build_dir/7_grt.odb

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# Antenna repair and routing again, until the rule holds or three rounds have passed.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build_dir/reports/8_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build_dir/reports/8_route_antennas.rpt

# fill
# Each flavour needs its own fillers beside its cells (DPL-0050 otherwise).
set fillers {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set stage 8_route
source flow/report.tcl
source flow/clock_report.tcl
