set corners {ss ff}
source flow/load.tcl
load_stage $build_dir/5_place.odb

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# tree
# The platform's clock wire estimate is 51 ohm/um, and the tree runs on M5 at 19.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The tree builder pads the SRAMs' own branches with delay buffers up to the registers' insertion,
# and left the SRAMs up to 195 ps after their earliest launching register at SS (K2). The delay
# buffers that lead to SRAM clock pins only are removed, and the SRAMs are set ahead of their
# launching registers by flow/clock_balance.tcl. Removing every delay buffer (P9) left the registers
# spread from 334 to 590 ps, and balancing them took 6,518 cells.
proc feeds_macros_only {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && ![feeds_macros_only [$output getNet]]} {
        return 0
      }
    }
  }
  return 1
}
set sram_delay {}
foreach cell [get_cells -hierarchical *delaybuf_*] {
  set inst [sta::sta_to_db_inst $cell]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [feeds_macros_only [$output getNet]]} {
      lappend sram_delay $cell
    }
  }
}
puts "tree: [llength $sram_delay] delay buffers lead to SRAM clock pins only"
if {[llength $sram_delay] > 0} {
  remove_buffers {*}$sram_delay
}

# The SDC is read again so that the clock is propagated and the port budgets follow the tree.
set ::clock_tree_built 1
join_fence
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
read_constraints
source flow/clock_balance.tcl
check_placement -verbose

write_db $build_dir/6_tree.odb
set stage 6_tree
source flow/report.tcl
source flow/clock_report.tcl
