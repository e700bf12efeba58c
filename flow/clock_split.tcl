# Clock leaves whose wire is too long for the clock slew limit, split on the routed database.
#
# Placement draws some registers of one leaf up to 110 um apart (bank 5's capture registers between
# y 96 and 178 um on E6), and the tree's leaf buffer then drives a wire whose resistance alone sets
# the slew at its far registers: 147.6 ps at TT against the limit of 60 ps in F4, and within 5 ps of
# that at SS and FF, since the wire and not the cell sets it. A leaf whose worst register clock pin
# has more than $limit ps of slew at the loaded corner keeps the registers within $reach um of its
# buffer; the others are grouped around the farthest one left, each group within $reach um of it,
# and each group gets a buffer of its own at its centre, fed from the leaf. The new nets are clock
# nets, routed on the clock layers.
#
# Reads slews from the loaded parasitics (the extraction in the ECO). Returns the number of buffers.
proc split_clock_leaves {limit reach buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set master [[$iterm getInst] getMaster]
      # Register clock pins only: a buffer or gate of the tree is not a sink, and a macro's clock
      # pin is placed by the macro's own branch (flow/clock_balance.tcl).
      if {[$master isBlock] || ![$master isSequential]} {
        continue
      }
      lappend sinks $iterm
    }
    if {$driver eq "" || [llength $sinks] < 2} {
      continue
    }
    set worst 0.0
    foreach iterm $sinks {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $limit} {
      lappend leaves [list $net $driver $sinks $worst]
    }
  }

  foreach leaf $leaves {
    lassign $leaf net driver sinks worst
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      if {$distance > $reach} {
        lappend far [list $iterm $x $y $distance]
      }
    }
    set groups 0
    while {[llength $far] > 0} {
      set far [lsort -real -decreasing -index 3 $far]
      lassign [lindex $far 0] seed sx sy
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {(abs($x - $sx) + abs($y - $sy)) / double($dbu) <= $reach} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set pins {}
      set cx 0.0
      set cy 0.0
      foreach entry $group {
        lassign $entry iterm x y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
      }
      set cx [expr {$cx / [llength $group] / double($dbu)}]
      set cy [expr {$cy / [llength $group] / double($dbu)}]
      insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $buffer_cell \
        -location [list $cx $cy] -buffer_name clksplit -net_name clksplit_net
      # insert_buffer appends a number to the names, so the new net is found from a moved pin.
      [[lindex $group 0 0] getNet] setSigType CLOCK
      incr inserted
      incr groups
    }
    puts [format "clock_split: %s, %.1f ps at %d registers, %d groups split off" \
      [$net getName] $worst [llength $sinks] $groups]
  }
  return $inserted
}
