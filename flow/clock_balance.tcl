# The tree builder balances gated branches against free ones only coarsely, and left 164 to 251 ps
# of register skew at SS (K1, K2), which hold repair paid for with 16,000 buffers. Early leaves get
# delay cells ahead of their drivers here, and SRAMs are set ahead of their launching registers.
# Arrivals are read at SS with placement parasitics.

set balance_cell BUFx4_ASAP7_75t_L
set balance_split_cell BUFx8_ASAP7_75t_L
set balance_rounds 2

# Leaves are brought to within balance_window of the registers' 99th percentile, and the few later
# registers are left as they are. A BUFx4 ahead of a leaf driver adds about 30 ps at SS.
set balance_window 60.0

# An SRAM 100 ps ahead of its earliest launching register at SS is about 60 ps ahead at FF, which
# covers its 50 ps of hold with the register's own delay. At SS the lead stays inside the 196 ps that
# the SRAM's clock to output gives its capture registers at the early derate.
set balance_lead 100.0
set balance_lead_range 40.0

proc sink_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock corner edge
      if {$edge eq "rise" && $corner eq "ss"} {
        dict set arrivals [sta::sta_to_db_pin $pin] [expr {$time * 1e12}]
      }
    }
  }
  return $arrivals
}

proc clock_input {inst} {
  set name [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
  return [$inst findITerm $name]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# Chains count cells ahead of an input pin, one insert_buffer each, and marks their nets as clock nets.
proc add_delay {iterm count} {
  global balance_cell
  set pin [sta_pin $iterm]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $balance_cell -load_pins $pin -location [location_of $iterm] \
      -buffer_name clkbalance -net_name clkbalance_net
    [$iterm getNet] setSigType CLOCK
  }
}

# Where a net also feeds other tree cells, its registers are split off behind a buffer of their own,
# and the chain goes ahead of that buffer.
proc split_registers {net iterms} {
  global balance_split_cell
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lappend pins [sta_pin $iterm]
    lassign [location_of $iterm] px py
    set x [expr {$x + $px / [llength $iterms]}]
    set y [expr {$y + $py / [llength $iterms]}]
  }
  insert_buffer -buffer_cell $balance_split_cell -net [get_nets [$net getName]] -load_pins $pins \
    -location [list $x $y] -buffer_name clkbalance -net_name clkbalance_net
  [[lindex $iterms 0] getNet] setSigType CLOCK
  return [[[lindex $iterms 0] getNet] getFirstOutput]
}

set block [ord::get_db_block]
set sram_launch {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set sram_launch $inst [launching_registers $inst]
}

set step 30.0
set added 0

# subtrees
# Each branch of the tree is delayed as a whole, ahead of its buffer or clock gate, until its latest
# register reaches the 99th percentile. A clock gate then moves with the registers that it clocks
# and with those that launch its enable; delaying the leaves alone left the entry gates' enables
# 297 ps short of setup after the tree (K3).
proc tree_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc subtree_latest {net} {
  global arrivals latest
  set time -1.0
  if {$net eq "NULL"} {
    return $time
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $arrivals $iterm]} {
      set time [expr {max($time, [dict get $arrivals $iterm])}]
    }
  }
  foreach inst [tree_cells $net] {
    set time [expr {max($time, [subtree_latest [output_net $inst]])}]
  }
  dict set latest $net $time
  return $time
}

proc raise_subtrees {net added} {
  global latest step subtree_target added_cells
  foreach inst [tree_cells $net] {
    set child [output_net $inst]
    if {$child eq "NULL" || ![dict exists $latest $child] || [dict get $latest $child] < 0} continue
    set count [expr {int(floor(($subtree_target - [dict get $latest $child] - $added) / $step))}]
    if {$count > 0} {
      add_delay [clock_input $inst] $count
      incr added_cells $count
    }
    raise_subtrees $child [expr {$added + max($count, 0) * $step}]
  }
}

set arrivals [sink_arrivals]
set register_times {}
dict for {iterm time} $arrivals {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend register_times $time
  }
}
set register_times [lsort -real $register_times]
set subtree_target [lindex $register_times [expr {int(0.99 * [llength $register_times])}]]
set root [[$block findBTerm clk] getNet]
set latest {}
subtree_latest $root
set added_cells 0
raise_subtrees $root 0.0
set added $added_cells
puts [format "clock balance: %d cells ahead of branches, up to %.1f ps at SS" $added_cells $subtree_target]
join_fence
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement

# leaves
set changed {}
set before {}
for {set round 0} {$round < $balance_rounds} {incr round} {
  set arrivals [sink_arrivals]

  # leaves: nets whose every load is a register clock pin
  set leaves {}
  set leaf_pins {}
  set register_times {}
  dict for {iterm time} $arrivals {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend register_times $time
    set net [$iterm getNet]
    dict lappend leaves $net $time
    dict lappend leaf_pins $net $iterm
  }
  set register_times [lsort -real $register_times]
  set late [lindex $register_times [expr {int(0.99 * [llength $register_times])}]]
  set target [expr {$late - $balance_window}]
  puts [format "clock balance: round %d, registers %.1f to %.1f ps at SS, 99th percentile %.1f ps" \
    $round [lindex $register_times 0] [lindex $register_times end] $late]

  # delay measured per cell in the last round
  if {$round > 0} {
    set gains {}
    dict for {driver count} $changed {
      set output_net ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          set output_net [$iterm getNet]
        }
      }
      if {$output_net eq "" || ![dict exists $leaves $output_net] || ![dict exists $before $driver]} continue
      set times [dict get $leaves $output_net]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend gains [expr {($mean - [dict get $before $driver]) / $count}]
    }
    if {[llength $gains] > 0} {
      set step [lindex [lsort -real $gains] [expr {[llength $gains] / 2}]]
      puts [format "clock balance: %.1f ps a cell (median of %d leaves)" $step [llength $gains]]
    }
  }

  set changed {}
  set before {}
  set delayed 0
  set split 0
  dict for {net times} $leaves {
    set driver_iterm [$net getFirstOutput]
    if {$driver_iterm eq "NULL"} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [expr {min(6, int(round(($target - $mean) / $step)))}]
    if {$count < 1} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    set chain $count
    if {$loads != [llength $times]} {
      set driver_iterm [split_registers $net [dict get $leaf_pins $net]]
      set chain [expr {$count - 1}]
      incr split
    }
    set driver [$driver_iterm getInst]
    add_delay [clock_input $driver] $chain
    dict set changed $driver $count
    dict set before $driver $mean
    incr added $count
    incr delayed
  }
  puts "clock balance: $delayed leaves delayed, $split of them split from other tree cells"

  # SRAMs
  dict for {sram registers} $sram_launch {
    set clock_pin [$sram findITerm clk]
    set time [dict get $arrivals $clock_pin]
    set launch {}
    foreach register $registers {
      set register_inst [$block findInst $register]
      foreach iterm [$register_inst getITerms] {
        if {[dict exists $arrivals $iterm]} {
          lappend launch [dict get $arrivals $iterm]
        }
      }
    }
    set earliest [tcl::mathfunc::min {*}$launch]
    set lead [expr {$earliest - $time}]
    set count [expr {int(round(($lead - $balance_lead) / $step))}]
    puts [format "clock balance: %s at %.1f ps, %.1f ps ahead of its earliest launching register" \
      [$sram getName] $time $lead]
    if {$lead > $balance_lead + $balance_lead_range / 2 && $count > 0} {
      add_delay $clock_pin [expr {min($count, 8)}]
      incr added [expr {min($count, 8)}]
    }
  }

  join_fence
  detailed_placement -max_displacement $legal_reach
  estimate_parasitics -placement
}
puts "clock balance: $added delay cells added"
