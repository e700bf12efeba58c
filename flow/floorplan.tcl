source flow/load.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_verilog $build_dir/1_synth.v
link_design adrift_ce
read_constraints
source $platform_dir/setRC.tcl

# Synthesis buffers are removed, and repair after global placement buffers each net by where its
# loads lie. Kept, the 11,247 buffers that synthesis had spread over the register file's selection
# and write-data nets summed to 157,000 um of the file's 249,000 um of half-perimeter wire length on
# the placed array (P12); removed, the file's nets summed to 108,000 um (P13).
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    incr buffers
  }
}
remove_buffers
puts "floorplan: $buffers buffers from synthesis removed"

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Every flop is counted at the area of the scan flop that replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core outline
# The outline is frozen with the RTL. It was derived from the synthesized area of commit 5a00112 at
# 48% and 1.25:1, counting flops at their scan size, with the width on the M4 pitch pair (0.432 um)
# and the height on pairs of rows (2.16 um).
set core_width 213.408
set core_height 265.680
set margin 2.16
set core_left $margin
set core_bottom $margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# estimate store banks
set banks {}
set result_ram {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram_256x128"} {
    regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index
    lappend banks [list $index $inst]
  } elseif {$master_name eq "fakeram7_256x256"} {
    set result_ram $inst
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8 || $result_ram eq ""} {
  error "expected 8 banks and one result memory, found [llength $banks] and [llength $result_ram]"
}

# Each row holds two back-to-back pairs. The west macro of a pair is R0 and the east one MY,
# so every pin edge faces a channel of at least 14 um, which keeps taps in the channel rows.
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $micron}]
set bank_height [expr {double([$bank_master getHeight]) / $micron}]
set side_channel 15.12
set middle_channel 16.2
set pair_left [list [expr {$core_left + $side_channel}] \
  [expr {$core_left + $side_channel + 2 * $bank_width + $middle_channel}]]
set row_right [expr {[lindex $pair_left 1] + 2 * $bank_width}]
set north_y [expr {$core_top - $bank_height}]
set south_y $core_bottom
foreach entry $banks {
  lassign $entry index inst
  set y [expr {$index < 4 ? $north_y : $south_y}]
  set slot [expr {$index % 4}]
  set x [expr {[lindex $pair_left [expr {$slot / 2}]] + ($slot % 2) * $bank_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$slot % 2 ? "MY" : "R0"}]
}

# result memory against the east edge, pins to the west
set result_master [$result_ram getMaster]
set result_width [expr {double([$result_master getWidth]) / $micron}]
place_macro -macro_name [$result_ram getName] \
  -location [list [expr {$core_right - $result_width}] [expr {$core_top - $bank_height}]] -orientation R0

# pin-side keep-outs
# Every macro brings its signal pins out on M4 along one edge, and each wire turns onto M5 or M7 beside
# it. The rows are cut back from that edge by a strip that holds one M5 or M7 track for each pin, so
# the turns do not compete with cell pins and hold buffers. Where two pin edges face each other the
# strips meet, and the channel between them holds no cells. Rows are cut rather than blocked, since
# the global placer counts every placement blockage against the fence's free area too.
set turn_tracks_per_um [expr {1 / 0.048 + 1 / 0.064}]
set halo 1.08
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins 0
  set west 0
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    incr pins
    set pin_box [$iterm getBBox]
    if {abs([$pin_box xMin] - [$box xMin]) < abs([$pin_box xMax] - [$box xMax])} {
      incr west
    }
  }
  set width [expr {round($pins / $turn_tracks_per_um / 0.054) * 0.054}]
  set reach [expr {round(($halo + $width) * $micron)}]
  if {$west > $pins / 2} {
    set cut_left [expr {[$box xMin] - $reach}]
    set cut_right [$box xMin]
  } else {
    set cut_left [$box xMax]
    set cut_right [expr {[$box xMax] + $reach}]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
    if {[$row_box xMax] <= $cut_left || [$row_box xMin] >= $cut_right} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {max(0, ($cut_left - [$row_box xMin]) / $site_width)}]
    set east_start [expr {[$row_box xMin] + (($cut_right - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {max(0, ([$row_box xMax] - $east_start) / $site_width)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$row_box xMin] [$row_box yMin] $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start [$row_box yMin] $orient HORIZONTAL $east_sites $site_width
    }
  }
  puts [format "floorplan: %s keeps %.3f um beside its %d pins (%s edge) free of cells" \
    [$inst getName] $width $pins [expr {$west > $pins / 2 ? "west" : "east"}]]
}

# rows, with a halo round every macro
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# pins
set ingress {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match s_axis_* $name]} {
    lappend ingress $name
  } elseif {[string match cb_rd_* $name] || [string match stat_* $name]} {
    lappend east $name
  } elseif {$name ne "clk"} {
    lappend south $name
  }
}
set band_bottom [expr {$core_bottom + $bank_height + 2 * $halo}]
set band_top [expr {$north_y - 2 * $halo}]
set middle [expr {0.048 * round(($core_left + $core_right) / 2 / 0.048)}]
set_io_pin_constraint -pin_names [lsort -dictionary $ingress] -region left:$band_bottom-$band_top -group -order
set_io_pin_constraint -pin_names [lsort -dictionary $east] -region right:[expr {$core_bottom + 10}]-$band_top -group -order
set_io_pin_constraint -pin_names [lsort -dictionary $south] -region bottom:[expr {$middle - 12}]-[expr {$middle + 12}]
place_pin -pin_name clk -layer M5 -location [list $middle 0.084] -pin_size {0.024 0.168}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

# fences
# Fence edges lie on row and site boundaries and move past any tap cell that they would cut, because
# check_placement rejects a cell that straddles a region edge. Flops count at scan flop area.
proc fenced_cells {pattern} {
  global db block micron
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lappend cells $inst
    set master [$inst getMaster]
    if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
      set master [$db findMaster $scan_name]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  return [list $cells $area]
}

proc fence {name pattern region_left region_bottom region_right region_top} {
  global block micron core_left core_bottom
  lassign [fenced_cells $pattern] cells area
  set site [expr {round(0.054 * $micron)}]
  set row [expr {round(0.27 * $micron)}]
  set origin_x [expr {round($core_left * $micron)}]
  set origin_y [expr {round($core_bottom * $micron)}]
  set left [expr {round($region_left * $micron)}]
  set left [expr {$left - ($left - $origin_x) % $site}]
  set right [expr {round($region_right * $micron)}]
  set right [expr {$right - ($right - $origin_x) % $site}]
  set bottom [expr {round($region_bottom * $micron)}]
  set bottom [expr {$bottom - ($bottom - $origin_y) % $row}]
  set top [expr {round($region_top * $micron)}]
  set top [expr {$top - ($top - $origin_y) % $row}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= $bottom} continue
    if {[$box xMin] < $left && [$box xMax] > $left} {
      set left [$box xMin]
    }
    if {[$box xMin] < $right && [$box xMax] > $right} {
      set right [$box xMax]
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  set width [expr {double($right - $left) / $micron}]
  set height [expr {double($top - $bottom) / $micron}]
  puts [format "floorplan: %s region %.1f x %.1f um from (%.2f, %.2f), %d cells, density %.1f%%" \
    $name $width $height [expr {double($left) / $micron}] [expr {double($bottom) / $micron}] \
    [llength $cells] [expr {100 * $area / $width / $height}]]
}

# The denoiser cluster is fenced east of the crossbar, which keeps the register file and lanes close
# together, and takes the whole height there below the result memory. Sized for 40% with its flops at
# scan flop area, it was routed at 80 to 90% of the capacity of M3 and M5 by G4 while the rest of the
# block ran at 40 to 80%, because the file's selections and the lanes' multipliers carry more wire per
# cell than the logic outside. At 50% the placer's padding and repair left it at 74% against 62%
# outside it, and the router's first iteration left a third of its violations over the file (R3).
set denoise_left [expr {$row_right + $side_channel}]
fence denoise denoiser/* $denoise_left $core_bottom [expr {$core_right - 12}] [expr {$north_y - 6}]

# The despreader is fenced at the east end of the band, between the crossbar and the denoiser, at 45%.
# Unfenced at a target density of 0.53 it drifted into the empty north-east of the core, 60 um from
# the banks, and its Walsh network missed setup by 89 ps at placement (P9).
# A gap of 1.08 um keeps the two fences apart when their edges move past tap cells.
set despread_area [lindex [fenced_cells despreader/*] 1]
set band_low [expr {$core_bottom + $bank_height + $halo}]
set band_high [expr {$north_y - $halo}]
set despread_right [expr {$denoise_left - 1.08}]
set despread_left [expr {$despread_right - $despread_area / 0.45 / ($band_high - $band_low)}]
fence despread despreader/* $despread_left $band_low $despread_right $band_high

write_db $build_dir/2_floorplan.odb
