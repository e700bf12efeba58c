set ::clock_tree_built 1
source flow/load.tcl
source flow/route_violations.tcl
load_stage $build_dir/7_groute.odb

set_routing_layers -signal M2-M7 -clock M4-M7

# The router runs from the global route until it reports no violation or reaches its stock limit of
# 64 iterations, and prints the count after each one (DRT-0199). It runs in one session: going on
# from a saved first iteration (R7 on R6's database) stopped with DRT-1231 after 12 minutes, and the
# router restarts its schedule of iterations anyway. Iteration 0 on P13 (R6) took 57 minutes at 8
# threads and 38.6 GB, so a placement whose route is not converging is sent back to placement.
set drc_report $build_dir/reports/8_route_drc.rpt
route_detailed $drc_report -drc_report_iter_step 1
set violations [route_violations $drc_report]
puts "Route: $violations violations in the report (at most 10,000 a type)"

# Antenna repair and routing again, until the rule holds or three rounds have passed. Each round
# routes again, so it runs only on a clean route; on a dirty one the antenna report stands as it is.
if {$violations == 0} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    route_detailed $drc_report
  }
} else {
  puts "Route: antenna repair skipped, the route is not clean"
}
check_antennas -report_file $build_dir/reports/8_route_antennas.rpt

# Timing is read in the ECO stage (flow/eco.tcl), from this database's extraction.
write_db $build_dir/8_route.odb
