# Detailed route, first round: the router's first iteration (0) from the global route,
# saved as 8_route_1.odb. The route stage (flow/route.tcl) goes on from this database until the
# router reports no violation, so that a session that ends during the long first iterations loses
# no more than this round, and a stop later loses no more than the rest.
#
# Going on from a saved route was tried on the stock gcd example at one thread: iteration 0 alone
# (32 violations), saved and routed again, reached 0 violations after four more iterations with the
# same wire length (771 against 770 um), where the uninterrupted run needed two. The router keeps the
# saved wires and restarts its schedule of iterations.
set ::clock_tree_built 1
source flow/load.tcl
load_stage $build_dir/7_grt.odb

set_routing_layers -signal M2-M7 -clock M4-M7

# The router prints the count after the iteration (DRT-0199) and writes where the violations lie,
# which flow/drc_map.py maps.
detailed_route -output_drc $build_dir/reports/8_route_1_drc.rpt -droute_end_iter 0 -verbose 1
write_db $build_dir/8_route_1.odb
