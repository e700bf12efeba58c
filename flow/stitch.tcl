set block [ord::get_db_block]
set chain_count 16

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

  # the chain end replaces the constant that the RTL drives onto scan_out
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set constant [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous
  if {$constant ne "NULL" && [llength [$constant getBTerms]] == 0 && [llength [$constant getITerms]] == 1} {
    set tie [[lindex [$constant getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $constant
    }
  }
  puts "scan: chain $chain has $length flops"
}
