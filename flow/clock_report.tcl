# Clock arrival at every register and SRAM clock pin, at each loaded corner: insertion delay and
# skew over the registers, and each SRAM against the registers that launch into it.
# Needs the stage's corners and parasitics loaded, the SDC read with ::clock_tree_built set, and $stage.

sta::worst_slack_cmd max

set block [ord::get_db_block]
set sink_late [register_latencies max]
set register_late $sink_late
set register_early [register_latencies min]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams $inst [launching_registers $inst]
    dict unset register_late [$inst getName]
    dict unset register_early [$inst getName]
  }
}

set lines {}
foreach corner $corners {
  set late {}
  set early {}
  dict for {name by_corner} $register_late {
    if {[dict exists $by_corner $corner]} {
      lappend late [dict get $by_corner $corner]
      lappend early [dict get $register_early $name $corner]
    }
  }
  if {[llength $late] == 0} {
    error "no clock arrival found at the registers for corner $corner"
  }
  set sum 0.0
  foreach value $late {
    set sum [expr {$sum + $value}]
  }
  set minimum [tcl::mathfunc::min {*}$early]
  set maximum [tcl::mathfunc::max {*}$late]
  lappend lines [format "%s registers %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
    $corner [llength $late] $minimum [expr {$sum / [llength $late]}] $maximum [expr {$maximum - $minimum}]]

  dict for {sram registers} $srams {
    set sram_late [dict get $sink_late [$sram getName] $corner]
    set launch_late {}
    set launch_early {}
    foreach register $registers {
      if {![dict exists $register_late $register]} continue
      lappend launch_late [dict get $register_late $register $corner]
      lappend launch_early [dict get $register_early $register $corner]
    }
    if {[llength $launch_late] == 0} {
      error "no launching register found for [$sram getName]"
    }
    # hold skew is positive when the SRAM is clocked after its earliest launching register
    lappend lines [format "%s sram %s latency_ps %.1f launch_ps %.1f to %.1f hold_skew_ps %.1f" \
      $corner [$sram getName] $sram_late [tcl::mathfunc::min {*}$launch_early] [tcl::mathfunc::max {*}$launch_late] \
      [expr {$sram_late - [tcl::mathfunc::min {*}$launch_early]}]]
  }
}

set report [open $build_dir/reports/${stage}_clock.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
