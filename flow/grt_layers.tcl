# Routing layers and global-route capacity, shared by the first route (flow/grt.tcl) and the route
# of the repaired placement (flow/groute.tcl).
#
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
