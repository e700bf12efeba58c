# Timing ECO on the routed database: extraction, repair against the extracted parasitics at SS
# and FF, then only the new and changed cells placed, their nets' wires removed and the block
# routed globally again. Reads 8_route.odb and writes 9_eco.odb, which flow/eco_route.tcl routes
# and fills.
set corners {ss ff}
set ::clock_tree_built 1
source flow/load.tcl
load_stage $build_dir/8_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
# A routed database from an earlier flow may hold fill; the repair needs the rows free.
remove_fillers

define_process_corner -ext_model_index 0 X
proc extract {spef} {
  global platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  # The extraction stays in the database until it is written and read back: without this the
  # stage's timing had no wire at all (R3).
  write_spef $spef
  # A net that the repair edits is estimated again from placement, the others keep the extraction.
  # Without this an edited net had no wire at all (EST-0027): the repair of E1 read +0.1 ps of
  # setup, and its route (E5) came out at -67.9 ps, with hold on scan inputs down to -26.3 ps.
  # estimate_parasitics would replace the extraction of every net, and estimates next to an
  # extraction stop repair_design with EST-0104.
  est::set_parasitics_src placement
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
extract $build_dir/8_route.spef
# The port budgets hang on the register at the mean clock arrival, which the extraction moves.
# Read again, the constraints also hold the register that sign-off picks: on E5 the flow read no
# miss at s_axis_tready, and sign-off -7.4 ps (F3).
read_constraints
set stage 9_eco_before
source flow/report.tcl

# The placement estimate of an edited net, scaled to the extraction. Measured net by net on R10's
# routed database (its extraction against the placement estimate of the same nets), the wire
# capacitance agreed within 4 to 8% at the median and was 1.21 to 1.23 times the estimate at the
# 90th percentile; the wire delay of nets over 12 fF was 0.94 to 0.98 times at the median and 1.32
# to 1.61 times at the 90th percentile. The repair judges an edited net at that 90th percentile, so
# that the route does not read it slower than the repair did (E6's worst path lost 34 ps so).
set scene [sta::cmd_scene]
set wire_r [expr {1.3 * [est::wire_signal_resistance $scene]}]
set wire_c [expr {1.2 * [est::wire_signal_capacitance $scene]}]
foreach scene [sta::scenes] {
  est::set_h_wire_signal_rc_cmd $scene $wire_r $wire_c
  est::set_v_wire_signal_rc_cmd $scene $wire_r $wire_c
}
# A clock net that the ECO edits runs on M4 to M7, as the tree was built (flow/cts.tcl).
set_wire_rc -clock -layer M5

# Each cell's footprint and place before any edit, so that the nets of cells that the ECO adds,
# resizes or moves can have their wires removed for the router. A change of threshold voltage keeps
# the footprint and the wires.
proc footprint {inst} {
  return [list [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}] [$inst getLocation]]
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

# Clock leaves too long for the clock slew limit are split (flow/clock_split.tcl): on E6 the limit
# of 60 ps at TT was missed on 68 register clock pins, up to 147.6 ps, all of it wire, which a
# repair of data nets does not touch. Slew at SS reads 1 to 5 ps over TT on those pins; the split
# aims at 45 ps at SS, which leaves room for the new route.
source flow/clock_split.tcl
set split [split_clock_leaves 45.0 30.0 BUFx4_ASAP7_75t_L]
puts "eco: $split clock buffers split long leaves"

# Setup first by threshold voltage alone (flow/vt_swap.tcl), which keeps every wire. What is left
# after it, a setup path without an LVT cell, hold or an electrical limit, needs cells added, sized
# or moved, and then a new detailed route.
# The margins cover the new route of every net (flow/eco_route.tcl), which moves slack by a few ps,
# and for setup what is left of the estimate's error on edited nets: E6 repaired to +13.1 ps with
# 15 ps of margin and its route read -20.9 ps.
set setup_margin 20
set hold_margin 12
source flow/vt_swap.tcl
set swapped [vt_swap_setup 25.0 $setup_margin]
set left_setup [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin}]
set left_hold [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin}]
set left_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco: $swapped cells swapped to SLVT; left: setup $left_setup, hold $left_hold, electrical $left_electrical"
set reroute [expr {$split > 0 || $left_setup || $left_hold || $left_electrical > 0}]
if {!$reroute} {
  puts "eco: no cell to add or move, the route stands"
}

if {$reroute} {
  # The slew and capacitance limits with a tenth of margin: on E6 the repair met them at its
  # estimate and the route left 87 pins up to 43 ps over the 320 ps limit at SS (F4).
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin
  # The hold margin also holds 5 ps for a top's flat timing, which reads the block a few ps worse.
  repair_timing -hold -hold_margin $hold_margin
  join_fence
  # Unchanged cells are locked during legalisation, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
        [dict get $before [$inst getName]] eq [footprint $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $legal_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The nets of every added, resized or moved cell lose their wires and are routed again.
  set changed_cells 0
  set changed_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $before] cells before, $changed_cells added, resized or moved, [dict size $changed_nets] nets to route again"
  # new guides for every net, as in the global route stage
  source flow/grt_layers.tcl
  pin_access
  global_route -congestion_report_file $build_dir/reports/9_eco_congestion.rpt -congestion_iterations 50 -verbose
}

# The route and fill run in a session of their own (flow/eco_route.tcl): with the extraction of both
# corners loaded, the router's first iteration took this session past the machine's 47 GB (E1).
write_db $build_dir/9_eco.odb
