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

# Every signal pin of the block on a routing track of its layer, and no two pins of a layer closer than its
# minimum spacing. The floorplan places the clock pin at 108.852 to 108.876 um on M5, its centre
# 12 nm off the grid (tracks at 0.012 + n x 0.048 um), and the pin placer put scan_out[9]'s pin on
# the track west of it, 12 nm away where the layer's minimum spacing is 24 nm; the other pins are on
# tracks. A pin off its grid moves to the nearest track, towards the die's centre on a tie, and its
# net loses its wires for the route. The move comes after the extraction, so the repair still reads
# the clock net's old wire, which ends 12 nm from the new pin. A pin that is then closer to another
# than its layer's spacing stops the stage.
proc pins_on_tracks {} {
  global block
  set moved 0
  foreach bterm [$block getBTerms] {
    # supply pins are the grid's straps, which pdngen places
    if {[lsearch {POWER GROUND} [$bterm getSigType]] >= 0} continue
    foreach bpin [$bterm getBPins] {
      set boxes [$bpin getBoxes]
      if {[llength $boxes] != 1} {
        error "eco: pin [$bterm getName] has [llength $boxes] shapes"
      }
      set box [lindex $boxes 0]
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      if {$vertical} {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
      } else {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
      }
      set offset [expr {($centre - $origin) % $step}]
      if {$offset == 0} continue
      set low [expr {$centre - $offset}]
      set high [expr {$low + $step}]
      if {2 * $offset < $step || (2 * $offset == $step && abs($low - $middle) < abs($high - $middle))} {
        set shift [expr {$low - $centre}]
      } else {
        set shift [expr {$high - $centre}]
      }
      set dx [expr {$vertical ? $shift : 0}]
      set dy [expr {$vertical ? 0 : $shift}]
      set from [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [expr {[lindex $from 0] + $dx}] [expr {[lindex $from 1] + $dy}] \
        [expr {[lindex $from 2] + $dx}] [expr {[lindex $from 3] + $dy}]
      $bpin setPlacementStatus $status
      set net [$bterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts [format "eco: pin %s on %s moved by %+d nm onto a track" [$bterm getName] [$layer getName] $shift]
      incr moved
    }
  }
  # the pins of each layer against its minimum spacing, after the moves
  set shapes [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] \
          [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getSpacing]]
      }
    }
  }
  set close 0
  dict for {layer list} $shapes {
    set list [lsort -integer -index 1 $list]
    for {set i 0} {$i < [llength $list]} {incr i} {
      lassign [lindex $list $i] name x0 y0 x1 y1 spacing
      for {set j [expr {$i + 1}]} {$j < [llength $list]} {incr j} {
        lassign [lindex $list $j] other u0 v0 u1 v1
        if {$u0 >= $x1 + $spacing} break
        set gx [expr {max(0, max($u0 - $x1, $x0 - $u1))}]
        set gy [expr {max(0, max($v0 - $y1, $y0 - $v1))}]
        if {$gx * $gx + $gy * $gy < $spacing * $spacing} {
          puts "eco: pins $name and $other on $layer closer than $spacing nm"
          incr close
        }
      }
    }
  }
  if {$close > 0} {
    error "eco: $close pairs of pins closer than their layer's spacing"
  }
  return $moved
}
set pins_moved [pins_on_tracks]
puts "eco: $pins_moved pins moved onto tracks"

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
set reroute [expr {$pins_moved > 0 || $split > 0 || $left_setup || $left_hold || $left_electrical > 0}]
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
