set corners {ss ff}
source flow/load.tcl
load_stage $build_dir/5_place.odb

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# tree
# The tree builder gives the SRAM clock pins a tree of their own, ahead of the registers, which
# buys hold at their inputs. The platform's clock wire estimate is 51 ohm/um, and the tree runs on M5 at 19.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The SDC is read again so that the clock is propagated and the port budgets follow the tree.
set ::clock_tree_built 1
join_fence
detailed_placement
estimate_parasitics -placement
read_constraints
check_placement -verbose

write_db $build_dir/6_tree.odb
set stage 6_tree
source flow/report.tcl
source flow/clock_report.tcl
