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

# Setup first by threshold voltage alone (flow/vt_swap.tcl), which keeps every wire. What is left
# after it, a setup path without an LVT cell, hold or an electrical limit, needs cells added, sized
# or moved, and then a new detailed route.
# The margins cover the new route, which moves slack by a few ps, and for setup the placement
# estimate of an edited net, which on E5's worst path read 44 ps less than its route.
set setup_margin 15
set hold_margin 12
source flow/vt_swap.tcl
set swapped [vt_swap_setup 25.0 $setup_margin]
set left_setup [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin}]
set left_hold [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin}]
set left_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco: $swapped cells swapped to SLVT; left: setup $left_setup, hold $left_hold, electrical $left_electrical"
set reroute [expr {$left_setup || $left_hold || $left_electrical > 0}]
if {!$reroute} {
  puts "eco: no cell to add or move, the route stands"
}

if {$reroute} {
  # Each cell's master and place before the repair, so that the nets of cells that the repair adds,
  # resizes or moves can have their wires removed for the router.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Unchanged cells are locked during legalisation, so that only new and resized cells move.
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  # The hold margin also holds 5 ps for a top's flat timing, which reads the block a few ps worse.
  repair_timing -hold -hold_margin $hold_margin
  join_fence
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
        [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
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
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
