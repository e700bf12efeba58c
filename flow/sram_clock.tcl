# Called by no stage: tried as K10, K12 and K13 (runs/tree-3.rst) and not adopted. To try it, the
# tree stage (flow/cts.tcl) sources it after load_stage, calls sram_clock_detach ahead of
# clock_tree_synthesis and sram_clock_attach after flow/clock_balance.tcl, which must then skip SRAMs
# without a clock net; set_wire_rc -clock -layer M5 must still hold, and the Makefile's tree stamp
# must list this file.
#
# SRAM clock pins are taken off the clock net before the tree is built, so that the tree and the
# clock balance serve the registers alone, and are then hung on the register tree, each behind a
# buffer of its own placed at the tree buffer that feeds it.
#
# Built with the registers, the SRAMs got a branch of their own that the tree builder padded up to
# the registers' insertion, and after that padding was removed one leaf buffer at the core's north
# edge still drove the clock pins of banks 0, 1 and 2 (25 fF each) over about 90 um: with routed
# wires they were clocked 116.6, 88.7 and 47.9 ps after their earliest launching register at SS
# (G12), where the plan has every SRAM ahead. A buffer at each SRAM's clock pin on that same leaf
# (K8) made every SRAM later. Hung on before the clock balance (K10), the SRAMs moved with the
# branches that the balance delayed and came out up to 45.8 ps late at SS.
#
# The tap for each SRAM is the ungated tree buffer output whose arrival, plus the buffer and the
# wire to the pin, lands the SRAM sram_clock_lead ahead of its earliest launching register. The wire
# term is measured again for each SRAM after each pass, and the best pass is kept.

set sram_clock_cell BUFx8_ASAP7_75t_L
# first estimate of the delay from a tap to the SRAM pin at SS
set sram_clock_buffer_ps 25.0
set sram_clock_wire_ps_per_um 0.6
set sram_clock_passes 3
# Taps farther away were up to 254 um off in a trial and gave 250 ps from tap to pin at SS, with an
# edge too slow for the pin.
set sram_clock_reach 80.0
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

proc sram_clock_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [sram_clock_ss_arrival_vertex $vertex]
}

proc sram_clock_ss_arrival_vertex {vertex} {
  set time ""
  dict for {key value} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner edge
    if {$corner eq "ss" && $edge eq "rise"} {
      set time [expr {$value * 1e12}]
    }
  }
  return $time
}

proc sram_clock_attach {detached lead} {
  global sram_clock_cell sram_clock_buffer_ps sram_clock_wire_ps_per_um sram_clock_passes sram_clock_reach legal_reach
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # taps: outputs of tree buffers with no clock gate ahead, found from the clock port through buffers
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
  puts "sram clock: [llength $ungated] tree buffer outputs as taps"
  if {[llength $ungated] == 0} {
    error "no clock tree buffer output found for the SRAM clocks"
  }

  # one buffer per SRAM, placed at its tap's driver
  set master [[ord::get_db] findMaster $sram_clock_cell]
  set srams {}
  set index 0
  dict for {name launch} $detached {
    set sram [$block findInst $name]
    set buffer [odb::dbInst_create $block $master sramclk_buf_$index]
    set out_net [odb::dbNet_create $block sramclk_net_$index]
    $out_net setSigType CLOCK
    [$buffer findITerm Y] connect $out_net
    [$sram findITerm clk] connect $out_net
    lassign [[$sram findITerm clk] getAvgXY] found px py
    dict set srams $name [dict create buffer $buffer launch $launch \
      x [expr {double($px) / $micron}] y [expr {double($py) / $micron}] \
      per_um $sram_clock_wire_ps_per_um tap "" best_error 1e30 best_tap ""]
    incr index
  }

  # The delay from tap to SRAM is estimated as the buffer plus a wire term per micron, which each
  # pass measures again for each SRAM at the distance that it took.
  for {set pass 0} {$pass < $sram_clock_passes} {incr pass} {
    sta::worst_slack_cmd max
    set taps {}
    foreach inst $ungated {
      set time [sram_clock_arrival [$inst getName]/Y]
      if {$time eq ""} continue
      lassign [$inst getLocation] x y
      lappend taps [list $inst $time [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
    dict for {name sram} $srams {
      set launch_times {}
      foreach register [dict get $sram launch] {
        set time [sram_clock_arrival $register/CLK]
        if {$time ne ""} {
          lappend launch_times $time
        }
      }
      if {[llength $launch_times] == 0} {
        error "$name: no clock arrival at its launching registers"
      }
      set target [expr {[tcl::mathfunc::min {*}$launch_times] - $lead}]
      set best ""
      set best_score 1e30
      foreach tap $taps {
        lassign $tap inst time x y
        set distance [expr {abs($x - [dict get $sram x]) + abs($y - [dict get $sram y])}]
        if {$distance > $sram_clock_reach} continue
        set predicted [expr {$time + $sram_clock_buffer_ps + [dict get $sram per_um] * $distance}]
        # an SRAM later than the target costs its hold margin, so a late tap is charged four times
        set score [expr {$predicted > $target ? 4.0 * ($predicted - $target) : $target - $predicted}]
        if {$score < $best_score} {
          set best_score $score
          set best $tap
        }
      }
      if {$best eq ""} {
        error "$name: no tree buffer output within $sram_clock_reach um"
      }
      lassign $best inst time x y
      set buffer [dict get $sram buffer]
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [[$inst findITerm Y] getNet]
      lassign [$inst getLocation] tx ty
      $buffer setLocation $tx $ty
      $buffer setPlacementStatus PLACED
      dict set srams $name tap $inst
      dict set srams $name target $target
      dict set srams $name distance [expr {abs($x - [dict get $sram x]) + abs($y - [dict get $sram y])}]
    }
    join_fence
    detailed_placement -max_displacement $legal_reach
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    dict for {name sram} $srams {
      set arrival [sram_clock_arrival $name/clk]
      set tap_time [sram_clock_arrival [[dict get $sram tap] getName]/Y]
      set distance [dict get $sram distance]
      set error [expr {$arrival - [dict get $sram target]}]
      puts [format "sram clock: pass %d, %s from %s, %.1f um, tap %.1f ps, SRAM %.1f ps, %.1f ps off its target" \
        $pass $name [[dict get $sram tap] getName] $distance $tap_time $arrival $error]
      set score [expr {$error > 0 ? 4.0 * $error : -$error}]
      if {$score < [dict get $sram best_error]} {
        dict set srams $name best_error $score
        dict set srams $name best_tap [dict get $sram tap]
      }
      if {$distance > 5.0} {
        dict set srams $name per_um [expr {max(0.0, ($arrival - $tap_time - $sram_clock_buffer_ps) / $distance)}]
      }
    }
  }

  # each SRAM back on the best tap that a pass measured
  set moved 0
  dict for {name sram} $srams {
    if {[dict get $sram best_tap] eq [dict get $sram tap]} continue
    set buffer [dict get $sram buffer]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[[dict get $sram best_tap] findITerm Y] getNet]
    lassign [[dict get $sram best_tap] getLocation] tx ty
    $buffer setLocation $tx $ty
    incr moved
  }
  if {$moved > 0} {
    join_fence
    detailed_placement -max_displacement $legal_reach
    estimate_parasitics -placement
  }
  puts "sram clock: $moved SRAMs set back to the tap of an earlier pass"
}
