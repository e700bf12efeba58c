source flow/load.tcl
load_stage $build_dir/4_scan.odb

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# Timing-driven global placement is left off because its rebuffering ran for over an hour on this
# netlist, against 12 minutes without it.
# Congestion inflation may not raise any region above 80%, so that the register file stays routable.
global_placement -density 0.62 -routability_driven -routability_max_density 0.8 -pad_left 1 -pad_right 1
source flow/stitch.tcl

# electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
join_fence
detailed_placement
estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/5_place_before_repair.rpt

# Timing repair, with SLVT allowed, takes most of the stage's time. CI sets PLACE_TIMING to 0 and
# checks the structure of the placement without it.
# A first pass gives up near -150 ps. A second pass with 20 ps of margin went on to -85 ps.
if {![info exists ::env(PLACE_TIMING)] || $::env(PLACE_TIMING)} {
  repair_timing -setup
  join_fence
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 20
  join_fence
  detailed_placement
}
optimize_mirroring
check_placement -verbose
check_constraints

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
estimate_parasitics -placement
source flow/report.tcl
