set corners {ss ff}
set ::clock_tree_built 1
source flow/load.tcl
load_stage $build_dir/6_cts.odb

# The clock goes on M4 to M7, where its wire is close to the M5 estimate that built the tree.
# Routed down to M2, it had 262 ps of skew at SS against 164 ps estimated.
set_routing_layers -signal M2-M7 -clock M4-M7
# Capacity is taken off the lower layers, where the detailed router fails (M2 held 36,812 of R4's
# 60,750 violations), but no further than the global router can still clear: with 0.5 on M2 and 0.4
# on M3, P10's route (G6) was still removing overflow at extra iteration 39 of 50 after 3 h 40 min,
# where the same database at 0.25 (G6b) reached zero overflow after 10 (M3 at 61% of its capacity).
# M6 and M7 ran at 29 and 21% in G6b and keep the smaller adjustment.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
pin_access
global_route -congestion_report_file $build_dir/reports/7_grt_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $build_dir/reports/7_grt_before_repair.rpt
report_worst_slack -min >> $build_dir/reports/7_grt_before_repair.rpt
# The first route is saved, so that the placement can be judged by its usage map
# (flow/grt_usage.tcl with DATABASE set to this file) while repair runs.
write_db $build_dir/7_grt_first.odb

# repair against the routes
# One full route, then every repair inside an incremental route, so that the nets that the repair
# did not touch keep the routes it was judged on. The earlier form routed the whole design a second
# time after a first repair: on K4 (G7) that second route read -513.6 ps where the repair had left
# -41.1 ps, and the incremental route after it wrapped its overflow counter (1,048,442) and stopped
# the stage. In this form (G10, on the same database) repair took setup from -295.8 to -72.5 ps and
# hold to +1.5 ps, and the incremental route ended with 2 overflowing edges. Overflow left here is
# printed by the router and goes to the detailed router.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
# Setup repair removes and resizes buffers without checking slew: in G10 it left 24 slew violations
# (up to 584 ps against 320 ps) where repair_design had left none, so the electrical repair runs again.
repair_design
repair_timing -hold -hold_margin 10
join_fence
detailed_placement -max_displacement $legal_reach
# The repaired placement is saved before the incremental route: on P13 (G11) that route, of 5,685
# nets, wrapped its overflow counters on M2 and M3 (65,532) and the stage stopped with EST-0005,
# losing 80 minutes of repair, where on K4 (G10) it had rerouted 8,456 nets with 2 overflowing edges.
write_db $build_dir/7_grt_repaired.odb
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/7_grt_congestion_final.rpt -verbose

repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $build_dir/reports/7_grt_antennas.rpt
estimate_parasitics -global_routing
check_constraints

write_db $build_dir/7_grt.odb
set stage 7_grt
source flow/report.tcl
source flow/clock_report.tcl
