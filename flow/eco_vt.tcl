# Closing ECO on the routed and filled database, by threshold voltage alone: every cell it changes
# becomes its SLVT twin, which has the same outline and pins, so no wire, via or filler moves
# and the extraction stays valid. Reads 9_eco_route.odb with 9_eco_route.spef and writes final.odb,
# final.def, final.v and final.spef; flow/final_report.tcl reports on them.
#
# The route of every net (flow/eco_route.tcl) moves setup by a few ps against the ECO's estimate
# (E7: +0.6 ps; E8, the same ECO with the clock pin moved: -3.7 ps on one endpoint), and on its worst
# paths the ECO has already made every data cell SLVT. What is left without a new route:
#   data   an LVT cell driving a net on the worst path to the endpoint;
#   capture the endpoint's register, if LVT (its setup time is about 4 ps shorter in SLVT);
#   launch  the LVT leaf buffer of the launching register's clock, which then clocks its registers
#           earlier (about 6 ps at SS for a BUFx8): useful skew, judged on all its registers' paths.
# Each change is tried alone and kept only if the endpoint gains, the block's worst setup slack does
# not drop, and hold on the paths that the change speeds up stays at or above the hold floor (or
# where it was, if it was below). Endpoints under the setup margin are treated worst first.
set corners {ss ff}
set ::clock_tree_built 1
source flow/load.tcl
load_stage $build_dir/9_eco_route.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_eco_route.spef
}
# port budgets against the extracted clock arrival, as in flow/eco.tcl
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set slow {-corner ss}

set setup_margin 5.0
set hold_floor 5.0
set max_rounds 10

proc ps {time} {
  return [sta::time_sta_ui $time]
}
proc worst_setup {} {
  return [ps [sta::worst_slack_cmd max]]
}
proc worst_hold {} {
  return [ps [sta::worst_slack_cmd min]]
}
# worst hold slack over both corners of the paths that the pins start at, pass or end at
proc hold_of {how pins} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay min $how $pins -group_path_count 100000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [ps [$path_end slack]])}]
  }
  return $worst
}
proc endpoint_slack {pin} {
  global slow
  set path_end [lindex [find_timing_paths {*}$slow -path_delay max -to $pin -endpoint_path_count 1] 0]
  return [ps [$path_end slack]]
}
proc twin {inst to} {
  global db
  set name [[$inst getMaster] getName]
  set from [expr {$to eq "SL" ? "L" : "SL"}]
  if {![regsub "_${from}\$" $name "_$to" other]} {
    return NULL
  }
  return [$db findMaster $other]
}

# One change: swap, judge, keep or undo. hold_how and hold_pins name the paths that it speeds up.
set kept [dict create data 0 capture 0 launch 0]
set tried [dict create]
proc try_swap {kind inst master endpoint hold_how hold_pins} {
  global hold_floor kept tried
  set key "$kind [$inst getName]"
  if {[dict exists $tried $key]} {
    return 0
  }
  dict set tried $key 1
  set old [$inst getMaster]
  set before_end [endpoint_slack $endpoint]
  set before_setup [worst_setup]
  set before_hold [hold_of $hold_how $hold_pins]
  $inst swapMaster $master
  set after_end [endpoint_slack $endpoint]
  set after_setup [worst_setup]
  set after_hold [hold_of $hold_how $hold_pins]
  set ok [expr {$after_end > $before_end + 0.05 && $after_setup >= $before_setup - 0.005
                && $after_hold >= min($hold_floor, $before_hold)}]
  puts [format "eco_vt: %-7s %s %s -> %s: endpoint %+.2f -> %+.2f, block setup %+.2f -> %+.2f, hold %+.2f -> %+.2f, %s" \
    $kind [$inst getName] [$old getName] [$master getName] $before_end $after_end $before_setup $after_setup \
    $before_hold $after_hold [expr {$ok ? "kept" : "undone"}]]
  if {$ok} {
    dict incr kept $kind
  } else {
    $inst swapMaster $old
  }
  return $ok
}

puts [format "eco_vt: before: setup %+.2f ps, hold %+.2f ps" [worst_setup] [worst_hold]]
set hold_start [worst_hold]
for {set round 1} {$round <= $max_rounds} {incr round} {
  # Path ends are freed by the next timing query, so each endpoint's pins are read out first.
  set ends {}
  foreach path_end [find_timing_paths {*}$slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    lappend ends [list [ps [$path_end slack]] [$path_end pin] [[$path_end path] pins]]
  }
  set ends [lsort -real -index 0 $ends]
  puts [format "eco_vt round %d: setup %+.2f ps, %d endpoints under %.1f ps" $round [worst_setup] [llength $ends] $setup_margin]
  if {[llength $ends] == 0} break
  set changed 0
  foreach end $ends {
    lassign $end slack endpoint pins
    # data: drivers on the path that are not on a clock net
    foreach pin $pins {
      if {![$pin is_driver]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set master [twin $inst SL]
      if {$master eq "NULL"} continue
      incr changed [try_swap data $inst $master $endpoint -through [list $pin]]
    }
    # capture: the endpoint's register
    set iterm [sta::sta_to_db_pin $endpoint]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      set inst [$iterm getInst]
      set master [twin $inst SL]
      if {$master ne "NULL"} {
        set inputs [get_pins -of_objects [$endpoint instance] -filter "direction == input"]
        incr changed [try_swap capture $inst $master $endpoint -to $inputs]
      }
    }
    # launch: the leaf buffer of the launching register's clock. The path's pins run from the
    # endpoint back through the register's output to its clock pin and the clock tree.
    set first NULL
    for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
      set output [sta::sta_to_db_pin [lindex $pins $index]]
      set clock_pin [sta::sta_to_db_pin [lindex $pins [expr {$index + 1}]]]
      if {$clock_pin ne "NULL" && $output ne "NULL" && [[$clock_pin getMTerm] getName] eq "CLK"
          && [lsearch {Q QN} [[$output getMTerm] getName]] >= 0 && [$clock_pin getInst] eq [$output getInst]} {
        set first $clock_pin
        set first_sta [lindex $pins [expr {$index + 1}]]
        break
      }
    }
    if {$first eq "NULL"} continue
    set net [$first getNet]
    set leaf NULL
    foreach iterm [$net getITerms] {
      # a clock net's pins are no signal pins to isOutputSignal
      if {[$iterm getIoType] eq "OUTPUT"} {
        set leaf [$iterm getInst]
      }
    }
    set sinks [get_pins -of_objects [$first_sta net] -filter "direction == input"]
    if {$leaf eq "NULL" || [[$leaf getMaster] isBlock]} continue
    set master [twin $leaf SL]
    if {$master ne "NULL"} {
      incr changed [try_swap launch $leaf $master $endpoint -from $sinks]
    }
  }
  if {$changed == 0} break
}
set setup [worst_setup]
set hold [worst_hold]
puts [format "eco_vt: after: setup %+.2f ps, hold %+.2f ps (before %+.2f); kept %d data, %d capture, %d launch" \
  $setup $hold $hold_start [dict get $kept data] [dict get $kept capture] [dict get $kept launch]]
if {$hold < min($hold_floor, $hold_start)} {
  error "eco_vt: hold $hold ps, under the floor"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v
# No wire moved, so the route's extraction is the final one.
file copy -force $build_dir/9_eco_route.spef $build_dir/final.spef

# The reports come from the written files, in a session of their own (flow/final_report.tcl): in
# this one the fanout check crashed after the swaps (signal 11 in CheckFanouts).
