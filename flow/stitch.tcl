set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_count 16

# A net that lost its last load takes its driver with it, back through buffers to the tie cell.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set upstream "NULL"
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set upstream [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

# One half of a strip in scan order: bands of scan_band in y, climbing or descending, and inside a
# band the flops of one clock net (a clock gate's output, or clk) together, by y. A shift from a
# flop to one on another gate's branch crosses the tree's skew between the branches and takes hold
# buffers. Ordered by y alone, 3,843 of 11,236 shifts crossed a branch and the tree's repair added
# 16,704 hold buffers, most before scan inputs; with 8 um bands 1,718 cross, for 27 mm of scan
# wire in place of 24 (both counted on the placement of P7).
set scan_band [expr {round(8.0 * [$block getDbUnitsPerMicron])}]
proc scan_order {half climbing} {
  global scan_band
  set bands [dict create]
  foreach entry $half {
    dict lappend bands [expr {[lindex $entry 1] / $scan_band}] $entry
  }
  set band_keys [lsort -integer [dict keys $bands]]
  if {!$climbing} {
    set band_keys [lreverse $band_keys]
  }
  set order {}
  set direction [expr {$climbing ? "-increasing" : "-decreasing"}]
  foreach band $band_keys {
    set groups [dict create]
    foreach entry [dict get $bands $band] {
      dict lappend groups [lindex $entry 3] $entry
    }
    # The group of the last flop placed comes first, then the rest by their mean y.
    set last [expr {[llength $order] ? [lindex $order end 3] : ""}]
    set keyed {}
    dict for {clock members} $groups {
      set sum 0
      foreach entry $members {
        incr sum [lindex $entry 1]
      }
      set mean [expr {double($sum) / [llength $members]}]
      lappend keyed [list [expr {$clock ne $last}] [expr {$climbing ? $mean : -$mean}] $clock]
    }
    set keyed [lsort -command {apply {{a b} {
      if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
      if {[lindex $a 1] < [lindex $b 1]} { return -1 }
      if {[lindex $a 1] > [lindex $b 1]} { return 1 }
      return [string compare [lindex $a 2] [lindex $b 2]]
    }}} $keyed]
    foreach item $keyed {
      lappend order {*}[lsort -integer $direction -index 1 [dict get $groups [lindex $item 2]]]
    }
  }
  return $order
}

# Chains are cut from the flops in order of x. Each climbs the west half of its strip and comes back
# down the east half, so that it starts and ends near the scan pins on the south edge.
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  set half [expr {$length / 2}]
  set order [concat \
    [scan_order [lrange $strip 0 [expr {$half - 1}]] 1] \
    [scan_order [lrange $strip $half end] 0]]
  incr start $length

  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_input connect $previous
  }
  foreach entry $order {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }

  # The chain end replaces the constant that the RTL drives onto scan_out, through an AND with
  # scan_en, so that scan_out stays low in functional mode as the RTL has it. The last flop of a
  # chain often has no reset, and its output would be unknown after reset.
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set constant [$scan_output getNet]
  $scan_output disconnect
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set output [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $output
  $scan_output connect $output
  set pin [lindex [$scan_output getBPins] 0]
  set box [$pin getBBox]
  $gate setLocation [$box xMin] [$core yMin]
  $gate setPlacementStatus PLACED
  remove_dead_drivers $constant
  puts "scan: chain $chain has $length flops"
}
