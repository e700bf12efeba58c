set corners {ss ff}
set ::clock_tree_built 1
source flow/load.tcl
load_stage $build_dir/6_tree.odb

set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# repair against the built tree
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
join_fence
detailed_placement -max_displacement $legal_reach
check_placement -verbose
check_constraints

write_db $build_dir/6_cts.odb
estimate_parasitics -placement
set stage 6_cts
source flow/report.tcl
source flow/clock_report.tcl
