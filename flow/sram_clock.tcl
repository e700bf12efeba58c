# Not called by any stage yet: tried as K10 (runs/tree-3.rst). The tree stage (flow/cts.tcl) would
# source it after load_stage, call sram_clock_detach ahead of clock_tree_synthesis, and call
# sram_clock_attach with sram_clock_lead once the SDC is read again after the tree, ahead of
# flow/clock_balance.tcl; set_wire_rc -clock -layer M5 must then still hold.
#
# SRAM clock pins are taken off the clock net before the tree is built and hung on the register tree
# afterwards, each behind a buffer of its own beside its clock pin, fed from the tree net whose
# arrival at SS suits it best.
#
# Built with the registers, the SRAMs got a branch of their own that the tree builder padded up to
# the registers' insertion, and after that padding was removed one leaf buffer at the core's north
# edge still drove the clock pins of banks 0, 1 and 2 (25 fF each) over about 90 um: with routed
# wires they were clocked 116.6, 88.7 and 47.9 ps after their earliest launching register at SS
# (G12), where the plan has every SRAM ahead. A buffer at each SRAM's clock pin on that same leaf
# (K8) made every SRAM later.
#
# The tap for each SRAM is the clock-tree buffer output whose arrival, plus the SRAM's own buffer,
# lands the SRAM sram_clock_lead ahead of its earliest launching register, with distance weighed
# against the arrival's error. flow/clock_balance.tcl then delays an SRAM that is still too early.

set sram_clock_cell BUFx8_ASAP7_75t_L
# Arrival from the tap's output to the SRAM's clock pin through its buffer, at SS, estimated.
set sram_clock_buffer_ps 30.0
# Picoseconds of arrival error worth one micron of distance to the tap.
set sram_clock_ps_per_um 0.5
# As flow/clock_balance.tcl: 100 ps ahead at SS is about 60 ps at FF, which covers the SRAM's 50 ps
# of hold.
set sram_clock_lead 100.0

# {sram_name {launching register names}}, read with ideal clocks before the pins are taken off.
proc sram_clock_detach {} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set launch [launching_registers $inst]
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no clock net"
    }
    $iterm disconnect
    dict set detached [$inst getName] $launch
  }
  puts "sram clock: [dict size $detached] SRAM clock pins taken off the clock net"
  return $detached
}

proc sram_clock_ss_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set time ""
  dict for {key value} [::clock_arrival::edges $vertex rise $side] {
    lassign $key clock corner edge
    if {$corner eq "ss" && $edge eq "rise"} {
      set time [expr {$value * 1e12}]
    }
  }
  return $time
}

proc sram_clock_attach {detached lead} {
  global sram_clock_cell sram_clock_buffer_ps sram_clock_ps_per_um legal_reach
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max

  # taps: outputs of the tree's buffers that no clock gate lies ahead of, found from the clock port
  # through buffers only. The first trial (K10) took the nets by their type alone and hung banks 4
  # and 5 behind bank 4's capture gate, which would clock them only when that gate is enabled.
  set taps {}
  set ungated {}
  set front [list [[$block findBTerm clk] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend ungated $inst
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  foreach inst $ungated {
    set net [[$inst findITerm Y] getNet]
    set time [sram_clock_ss_arrival [get_pins [$inst getName]/Y] max]
    if {$time eq ""} continue
    lassign [$inst getLocation] x y
    lappend taps [list $net $time [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
  puts "sram clock: [llength $taps] tree buffer outputs as taps"
  if {[llength $taps] == 0} {
    error "no clock tree buffer output found for the SRAM clocks"
  }

  set master [[ord::get_db] findMaster $sram_clock_cell]
  set index 0
  dict for {name launch} $detached {
    set sram [$block findInst $name]
    set launch_times {}
    foreach register $launch {
      set time [sram_clock_ss_arrival [get_pins $register/CLK] max]
      if {$time ne ""} {
        lappend launch_times $time
      }
    }
    if {[llength $launch_times] == 0} {
      error "$name: no clock arrival at its launching registers"
    }
    set earliest [tcl::mathfunc::min {*}$launch_times]
    set target [expr {$earliest - $lead - $sram_clock_buffer_ps}]
    set clock_pin [$sram findITerm clk]
    lassign [$clock_pin getAvgXY] found px py
    set px [expr {double($px) / $micron}]
    set py [expr {double($py) / $micron}]

    set best ""
    set best_score 1e30
    foreach tap $taps {
      lassign $tap net time x y
      # a tap later than the target is not taken while an earlier one exists
      set error [expr {$time > $target ? 4.0 * ($time - $target) : $target - $time}]
      set score [expr {$error + $sram_clock_ps_per_um * (abs($x - $px) + abs($y - $py))}]
      if {$score < $best_score} {
        set best_score $score
        set best $tap
      }
    }
    lassign $best net time x y

    set buffer [odb::dbInst_create $block $master sramclk_buf_$index]
    set out_net [odb::dbNet_create $block sramclk_net_$index]
    $out_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $clock_pin connect $out_net
    $buffer setLocation [expr {int($px * $micron)}] [expr {int($py * $micron)}]
    $buffer setPlacementStatus PLACED
    puts [format "sram clock: %s earliest launch %.1f ps at SS, target tap %.1f ps, tap %s at %.1f ps, %.1f um away" \
      $name $earliest $target [$net getName] $time [expr {abs($x - $px) + abs($y - $py)}]]
    incr index
  }
  # The new cells and nets are made in the database, which leaves the estimator's parasitics
  # inconsistent (EST-0104 in K10's first run): legalise and estimate again.
  join_fence
  detailed_placement -max_displacement $legal_reach
  estimate_parasitics -placement
}
