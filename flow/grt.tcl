set corners {ss ff}
set ::clock_tree_built 1
source flow/load.tcl
load_stage $build_dir/6_cts.odb
source flow/grt_layers.tcl

# The first route, by which the placement is judged (make grt-usage on 7_grt_first.odb) and against
# whose wires the repair runs.
pin_access
global_route -congestion_report_file $build_dir/reports/7_grt_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
write_db $build_dir/7_grt_first.odb
set stage 7_grt_first
source flow/report.tcl
source flow/clock_report.tcl

# Repair against the routes, outside an incremental route. Held inside one, the route after the
# repairs failed on K4 (G7) and on P13 (G11): M2 and M3 came back over 180% of their capacity with the
# overflow counters wrapped (65,532 on M2 in G11), and the stage stopped with EST-0005 and no
# database. The repaired placement is routed again from the start in a session of its own
# (flow/groute.tcl). Without these repairs, P13's route after the router's first iteration (R6)
# read -191.1 ps of setup on its extraction with 1,032 slew violations in the register file's
# select nets, and threshold voltage alone took it only to -158.0 ps.
repair_design
repair_timing -setup -setup_margin 5
# Setup repair removes and resizes buffers without checking slew: in G10 it left 24 slew violations
# (up to 584 ps against 320 ps) where repair_design had left none, so the electrical repair runs again.
repair_design
# Hold is repaired to zero here: at the first route P13 read -52.2 ps (G12), on the extraction of the
# router's first iteration -23.3 ps on 45 endpoints; the ECO stage keeps 5 ps.
repair_timing -hold -hold_margin 0
join_fence
detailed_placement -max_displacement $legal_reach
check_placement -verbose
check_constraints

# The new cells' nets have no route in this session, so the figures after the repair are read with
# placement parasitics.
write_db $build_dir/7_grt.odb
estimate_parasitics -placement
set stage 7_grt
source flow/report.tcl
