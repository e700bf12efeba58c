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

# rows, with a halo round every macro
set halo 1.08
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

# The denoiser cluster is fenced east of the crossbar and sized for 40% density with its flops at
# scan flop area, which keeps the register file and lanes close together. At 60% the placer's
# padding and congestion inflation packed the register file at 99%. At 50% the placer's one-site
# padding and repair left the region at 74% against 62% outside it, with no room for congestion
# inflation, and the router's first iteration left a third of its violations over the file (R3).
set denoise_cells {}
set denoise_area 0.0
foreach inst [$block getInsts] {
  if {[string match denoiser/* [$inst getName]]} {
    lappend denoise_cells $inst
    set master [$inst getMaster]
    if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
      set master [$db findMaster $scan_name]
    }
    set denoise_area [expr {$denoise_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
set region_left [expr {$row_right + $side_channel}]
set region_right [expr {$core_right - 12}]
set region_height [expr {min($denoise_area / 0.4 / ($region_right - $region_left), $north_y - 6 - $core_bottom)}]
set region_bottom [expr {max($core_bottom, ($core_bottom + $core_top - $region_height) / 2)}]
set region_bottom [expr {min($region_bottom, $north_y - 6 - $region_height)}]

# Fence edges lie on row and site boundaries and move past any tap cell that they would cut, because
# check_placement rejects a cell that straddles a region edge.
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
set top [expr {round(($region_bottom + $region_height) * $micron)}]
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
set region [odb::dbRegion_create $block denoise]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region denoise]
foreach inst $denoise_cells {
  $group addInst $inst
}
set region_width [expr {double($right - $left) / $micron}]
set region_height [expr {double($top - $bottom) / $micron}]
puts [format "floorplan: denoise region %.1f x %.1f um from (%.2f, %.2f), %d cells, density %.1f%%" \
  $region_width $region_height [expr {double($left) / $micron}] [expr {double($bottom) / $micron}] \
  [llength $denoise_cells] [expr {100 * $denoise_area / $region_width / $region_height}]]

write_db $build_dir/2_floorplan.odb
