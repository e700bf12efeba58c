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
check_antennas -report_file $build_dir/reports/7_grt_antennas.rpt
check_constraints

# No repair runs here: the timing repair is the ECO stage's (flow/eco.tcl), on the detailed route's
# extraction. The stage first held the repairs inside an incremental route. That route failed twice
# on this machine: on K4 (G7) and on P13 (G11), after repair, it came back with M2 and M3 over 180%
# of their capacity and the overflow counters wrapped (65,532 on M2 in G11), and the stage stopped
# with EST-0005 and no database, 80 minutes of repair lost; on K4 (G10) it had ended with 2
# overflowing edges. The placement is judged here by the first route's usage map (make grt-usage)
# and its timing before repair; the tree stage has repaired setup and hold on the placement.
write_db $build_dir/7_grt.odb
set stage 7_grt
source flow/report.tcl
source flow/clock_report.tcl
