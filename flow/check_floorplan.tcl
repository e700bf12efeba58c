set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/5_place.odb"}]
read_db $database

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set passes 0

proc verdict {ok text} {
  global failures passes
  if {$ok} {
    puts "pass: $text"
    incr passes
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc um {value} {
  global micron
  return [expr {$value / $micron}]
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
verdict [expr {abs($aspect - 1.25) <= 0.0125}] [format "core %.3f x %.3f um, aspect %.4f (1.25 within 1%%)" $core_width $core_height $aspect]

# Fill and decap cells, placed after routing, are not counted.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100 * $used / ($core_width * $core_height)}]
verdict [expr {$utilisation >= 46 && $utilisation <= 54}] [format "utilisation %.1f%% (48%% planned, 46 to 54 accepted after scan and repair)" $utilisation]

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set m4_pitch 0.048
set m4_offset 0.012
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  verdict [expr {$x % $grid == 0 && $y % $grid == 0}] "[$inst getName] on the manufacturing grid"
  set pin_y [expr {[um $y] + 0.060}]
  set track [expr {($pin_y - $m4_offset) / $m4_pitch}]
  verdict [expr {abs($track - round($track)) < 1e-6}] "[$inst getName] signal pins on M4 tracks"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "[$inst getName] inside the core"
  if {[$master getName] eq "fakeram_256x128"} {
    regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index
    lappend banks [list $index $inst]
  } elseif {[$master getName] eq "fakeram7_256x256"} {
    verdict [expr {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax] && [$inst getOrient] eq "R0"}] \
      "result memory flush with the east and north core edges, pins facing west ([$inst getOrient])"
  }
}
verdict [expr {[llength $banks] == 8}] "[llength $banks] estimate store banks"
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry index inst
  set box [$inst getBBox]
  set north [expr {$index < 4}]
  set flush [expr {$north ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
  set orient [expr {$index % 2 ? "MY" : "R0"}]
  verdict [expr {$flush && [$inst getOrient] eq $orient}] \
    "bank $index flush with the [expr {$north ? "north" : "south"}] core edge, [$inst getOrient] ($orient planned)"
  verdict [expr {([$box xMin] + [$box xMax]) / 2 < $middle}] "bank $index in the west half"
}
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
  set west [lindex [lsearch -inline -index 0 $banks [lindex $pair 0]] 1]
  set east [lindex [lsearch -inline -index 0 $banks [lindex $pair 1]] 1]
  verdict [expr {[[$west getBBox] xMax] == [[$east getBBox] xMin]}] "banks $pair back to back"
}

# keep-outs: no row comes within the halo of a macro edge that faces the core
set halo [expr {round(1.0 * $micron)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set intruders 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo && [$area xMax] > [$box xMin] - $halo &&
        [$area yMin] < [$box yMax] + $halo && [$area yMax] > [$box yMin] - $halo} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "[$inst getName] keeps a halo of 1 um free of rows ($intruders rows inside)"
}

# denoiser fence
set region [$block findRegion denoise]
if {$region eq "NULL"} {
  verdict 0 "denoiser region present"
} else {
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  set outside 0
  set members 0
  foreach inst [$group getInsts] {
    incr members
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      incr outside
    }
  }
  set left_out 0
  foreach inst [$block getInsts] {
    if {[string match denoiser/* [$inst getName]] && [$inst getGroup] eq "NULL"} {
      incr left_out
    }
  }
  set row_east 0
  foreach entry $banks {
    set row_east [expr {max($row_east, [[[lindex $entry 1] getBBox] xMax])}]
  }
  verdict [expr {$outside == 0 && $left_out < 0.01 * $members && [$box xMin] > $row_east}] \
    [format "%d cells fenced in the denoiser region east of the bank rows, from x = %.2f um (%d outside the fence, %d denoiser cells left out)" \
      $members [um [$box xMin]] $outside $left_out]
}

# pins
set middle_um [um [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    verdict [expr {[lsort -unique $layers] eq "M9"}] "supply pins of $name on M9 ([llength $layers] straps)"
    continue
  }
  if {[string match s_axis_* $name]} {
    set side west
  } elseif {[string match cb_rd_* $name] || [string match stat_* $name]} {
    set side east
  } else {
    set side south
  }
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  switch $side {
    west { set ok [expr {[$box xMin] == [$die xMin]}] }
    east { set ok [expr {[$box xMax] == [$die xMax]}] }
    south { set ok [expr {[$box yMin] == [$die yMin]}] }
  }
  set level [string range $layer 1 end]
  if {!$ok || $level > 7} {
    verdict 0 "$name on the $side edge at or below M7 ($layer)"
  } else {
    dict incr sides $side
  }
  if {$name eq "clk"} {
    set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    verdict [expr {abs($centre - $middle_um) < 1.0}] [format "clk at the middle of the south edge (%.2f um, middle %.2f)" $centre $middle_um]
  }
}
dict for {side count} $sides {
  puts "pass: $count pins on the $side edge"
}

# routing layers: the flow's setting and any wire already in the database
foreach script [glob flow/*.tcl] {
  set file [open $script]
  set text [read $file]
  close $file
  foreach {line top} [regexp -all -inline -line {set_routing_layers.*-signal\s+M\d+-M(\d+)} $text] {
    verdict [expr {$top <= 7}] "[file tail $script]: signal routing up to M$top"
  }
}
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_RECT]
        && [string range [[$decoder getLayer] getName] 1 end] > 7} {
      incr high
    }
  }
}
verdict [expr {$high == 0}] "no signal wire above M7 ($high found)"

# scan chains, traced through any buffers that repair put on them and the scan_out gates
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} continue
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]
                || ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= [dict size $flops]} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      set end "branch of [llength $next] after $length flops"
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    dict incr flops [$next getName]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  verdict [expr {$end eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] to $end through $length flops"
  lappend lengths $length
}
set unchained 0
set repeated 0
dict for {name count} $flops {
  if {$count == 0} { incr unchained }
  if {$count > 1} { incr repeated }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict [expr {$longest - $shortest <= 1}] "chains balanced, $shortest to $longest flops"
verdict [expr {$unchained == 0 && $repeated == 0}] "every one of [dict size $flops] scan flops on exactly one chain ($unchained left out, $repeated repeated)"
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
}
verdict [expr {$plain == 0}] "no flop without scan ($plain found)"

# threshold voltage mix, over standard cells without taps and fill
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr logic_cells
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
verdict [expr {$slvt_share <= 28.0}] [format "SLVT %.1f%% of %d cells (at most 28%%)" $slvt_share $logic_cells]

puts "check_floorplan: $passes passed, $failures failed"
if {$failures} {
  exit 1
}
