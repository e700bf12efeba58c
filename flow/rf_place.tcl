# Register-file array, sourced by flow/place.tcl before global placement.
# The file's 2,048 flops stand in rows of entries (entry 0 at the south) and columns of bits inside
# the denoiser fence, each entry's clock gate at the middle of its row, and the lanes' operand
# registers at the heads of the columns: lane 0 (read ports 0 and 1) on the north edge, lane 1 on
# the south. The RTL builds each read selection as a tree over consecutive entries, so every level
# of it reads neighbouring rows. The cells placed here are FIRM during global placement, and
# flow/place.tcl sets them PLACED after it, so that repair and legalisation may move them.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set region [$block findRegion denoise]
set fence [lindex [$region getBoundaries] 0]
set group [lindex [$region getGroups] 0]

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# fence, file and lanes
set fence_area 0.0
set file_area 0.0
set lane_area {0 0.0 1 0.0}
set flops {}
set operands {}
foreach inst [$group getInsts] {
  set name [$inst getName]
  set area [cell_area $inst]
  set fence_area [expr {$fence_area + $area}]
  if {[string match denoiser/file/* $name]} {
    set file_area [expr {$file_area + $area}]
  }
  if {[regexp {^denoiser/gen_lane\\\[([01])\\\]\.lane/} $name -> lane]} {
    dict set lane_area $lane [expr {[dict get $lane_area $lane] + $area}]
  }
  if {[regexp {^denoiser/file/gen_entry\\\[([0-9]+)\\\]\.value_q\\\[([0-9]+)\\\]} $name -> entry bit]} {
    dict set flops $entry $bit $inst
  }
  if {[regexp {^denoiser/gen_lane\\\[([01])\\\]\.lane/operand_q\\\[([0-9]+)\\\]} $name -> lane index]} {
    dict set operands $lane $index $inst
  }
}
set entries [dict size $flops]
set bits [dict size [dict get $flops 0]]
if {$entries != 64 || $bits != 32 || [dict size [dict get $operands 0]] != 2 * $bits
    || [dict size [dict get $operands 1]] != 2 * $bits} {
  error "rf_place: expected 64 entries of 32 flops and 64 operand registers a lane"
}

# entry gates, found as the driver of each entry's clock net
set gates {}
dict for {entry row} $flops {
  set clock [[[dict get $row 0] findITerm CLK] getNet]
  foreach flop [dict values $row] {
    if {[[$flop findITerm CLK] getNet] ne $clock} {
      error "rf_place: entry $entry has flops on more than one clock net"
    }
  }
  set gate ""
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "rf_place: no clock gate drives entry $entry ([$clock getName])"
  }
  dict set gates $entry $gate
}

# array shape
# Entries lie along rows and bits down columns. Each entry's gate, four read selects and four write
# hits reach its 32 flops along one row, and each bit's four read trees and four write-data nets run
# down one column to the lanes' operand registers at the north and south edges.
# The lanes get bands above and below the array at the fence's mean density, and the array takes the
# file's share of the fence, so that the file is no denser than the cells around it.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fence_width [expr {[$fence xMax] - [$fence xMin]}]
set fence_height [expr {[$fence yMax] - [$fence yMin]}]
set density [expr {$fence_area / ($fence_width * double($fence_height))}]
set band [expr {[tcl::mathfunc::max {*}[dict values $lane_area]] / $density / $fence_width}]
set rows_per_entry [expr {max(3, round(($fence_height - 2 * $band) / ($entries * $row_height)))}]
set array_height [expr {$entries * $rows_per_entry * $row_height}]
set flop_master [[dict get $flops 0 0] getMaster]
set pitch_sites [expr {max([$flop_master getWidth] / $site + 2,
  round($file_area / $density / $array_height / $bits / $site))}]
set pitch [expr {$pitch_sites * $site}]
set array_width [expr {$bits * $pitch}]
if {$array_width > $fence_width || $array_height + 4 * $row_height > $fence_height} {
  error "rf_place: array of [expr {$array_width / $micron}] x [expr {$array_height / $micron}] um does not fit the fence"
}

# The array stands against the fence's east edge, so that the sequencer and the load registers keep
# a strip on the west toward the crossbar. It is centred in height between the lanes' bands.
set origin_x [[lindex [$block getRows] 0] getOrigin]
set origin_x [lindex $origin_x 0]
set left [expr {[$fence xMax] - $array_width}]
set left [expr {$left - ($left - $origin_x) % $site}]
set bottom [expr {[$fence yMin] + ($fence_height - $array_height) / 2}]
set bottom [expr {$bottom - ($bottom - [$fence yMin]) % $row_height}]
set top [expr {$bottom + $array_height}]

# occupied sites
# Taps and placement blockages inside the array are taken first, and every cell placed here claims
# its span, so that the placed cells are legal before global placement sees them.
set taken {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $left && [$box xMin] < [$fence xMax]
      && [$box yMin] >= $bottom - 4 * $row_height && [$box yMax] <= $top + 4 * $row_height} {
    dict set orients [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax]]
    dict set taken [$box yMin] {}
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $taken $y]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict for {y spans} $taken {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# The nearest free position in the row, searched outward one site at a time.
proc claim {inst x y} {
  global taken orients site
  set width [[$inst getMaster] getWidth]
  lassign [dict get $orients $y] orient row_left row_right
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      if {$candidate < $row_left || $candidate + $width > $row_right} continue
      set free 1
      foreach span [dict get $taken $y] {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        dict lappend taken $y [list $candidate [expr {$candidate + $width}]]
        $inst setOrient $orient
        $inst setLocation $candidate $y
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "rf_place: no free site near ([expr {$x / double($::micron)}], [expr {$y / double($::micron)}]) for [$inst getName]"
}

# flops and gates
# The flops take the middle row of each entry's band, and the gate sits above them at the row's
# centre, so that its net reaches half the row each way.
set array_cells {}
set flop_row [expr {$rows_per_entry / 2}]
set gate_x [expr {$left + ($array_width - [[[dict get $gates 0] getMaster] getWidth]) / 2}]
set gate_x [expr {$gate_x - ($gate_x - $origin_x) % $site}]
for {set entry 0} {$entry < $entries} {incr entry} {
  set y [expr {$bottom + ($entry * $rows_per_entry + $flop_row) * $row_height}]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set flop [dict get $flops $entry $bit]
    claim $flop [expr {$left + $bit * $pitch}] $y
    lappend array_cells $flop
  }
  set gate [dict get $gates $entry]
  claim $gate $gate_x [expr {$y + $row_height}]
  lappend array_cells $gate
}

# operand registers
# Lane 0 reads ports 0 and 1 and takes the north edge, lane 1 ports 2 and 3 and the south edge.
# Each operand bit stands at the head of its column, and the multipliers follow them out of the array.
foreach lane {0 1} {
  for {set index 0} {$index < 2 * $bits} {incr index} {
    set bit [expr {$index % $bits}]
    set offset [expr {$index / $bits}]
    set y [expr {$lane == 0 ? $top + $offset * $row_height : $bottom - (1 + $offset) * $row_height}]
    set register [dict get $operands $lane $index]
    claim $register [expr {$left + $bit * $pitch}] $y
    lappend array_cells $register
  }
}

puts [format "rf_place: %d entries x %d bits, %.3f x %.3f um from (%.3f, %.3f), column pitch %.3f um,\
  %d rows an entry, file %.1f um2 at %.1f%%, fence at %.1f%%, %d cells fixed" \
  $entries $bits [expr {double($array_width) / $micron}] [expr {double($array_height) / $micron}] \
  [expr {double($left) / $micron}] [expr {double($bottom) / $micron}] [expr {double($pitch) / $micron}] \
  $rows_per_entry [expr {$file_area / $micron / $micron}] \
  [expr {100 * $file_area / $array_width / double($array_height)}] [expr {100 * $density}] \
  [llength $array_cells]]
