set corners {ss ff}
set ::clock_tree_built 1
source flow/load.tcl
load_stage $build_dir/7_grt.odb

set_routing_layers -signal M2-M7 -clock M4-M7

# The router runs until it reports no violation or reaches its stock limit of 64 iterations, and prints
# the count after each one (DRT-0199). One iteration of G3 or G4 took about 100 minutes at 8 threads
# and 43 GB, so a placement whose route is not converging is sent back to placement.
set drc_report $build_dir/reports/8_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
write_db $build_dir/8_route.odb

# The number of violations that the router left, from its report; a missing report stops the stage.
# The report keeps at most 10,000 of a type, so a count over that is low, but zero is zero.
proc route_violations {report} {
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
set violations [route_violations $drc_report]
puts "Route: $violations violations in the report (at most 10,000 a type)"

# Antenna repair and routing again, until the rule holds or three rounds have passed. Each round
# routes again, so it runs only on a clean route; on a dirty one the antenna report stands as it is.
if {$violations == 0} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
  }
} else {
  puts "Route: antenna repair skipped, the route is not clean"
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
# The extraction stays in the database until it is written and read back: without this the
# stage's timing had no wire at all (R3).
write_spef $build_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
set stage 8_route
source flow/report.tcl
source flow/clock_report.tcl
