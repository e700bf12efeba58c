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
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

# Chains are cut from the flops in order of x. Each climbs the west half of its strip and comes back
# down the east half, so that it starts and ends near the scan pins on the south edge.
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  set half [expr {$length / 2}]
  set order [concat \
    [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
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
