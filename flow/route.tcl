set corners {ss ff}
set ::clock_tree_built 1
source flow/load.tcl
load_stage $build_dir/7_grt.odb

set_routing_layers -signal M2-M7 -clock M4-M7

# The router ends after the iteration whose number is route_iterations (0 is the first), so 0
# gives one iteration; the stock limit is 64. The global route of this database leaves M2 so full
# that the first iteration takes about 100 min at 8 threads and ends with 68,688 violations, and a
# second one runs slower still, so the stage routes one iteration and the layout that it hands on is
# not clean (an open item in the README) until the placement leaves M2 more room.
set route_iterations 0
set drc_report $build_dir/reports/8_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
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
puts "Route: $violations violations in the report (at most 10,000 a type) after iteration $route_iterations"

# Antenna repair and routing again, until the rule holds or three rounds have passed. Each round
# routes again, so it runs only on a clean route; on a dirty one the antenna report stands as it is.
if {$violations == 0} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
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
