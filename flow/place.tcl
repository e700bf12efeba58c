source flow/load.tcl
load_stage $build_dir/4_scan.odb

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# target density
# The target is the share of the free rows that the cells will take once the tree and repair have
# added their 15%, counted with the placer's padding of one site a side. The placer then spreads the
# logic over the whole core. At 0.62 it packed the band and the fence and left two fifths of the
# core empty (P7, P8).
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy] / $micron / $micron}]
}
set padding [expr {2 * 0.054}]
set cell_area 0.0
set padded_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  set width [expr {double([$master getWidth]) / $micron}]
  set height [expr {double([$master getHeight]) / $micron}]
  set cell_area [expr {$cell_area + $width * $height}]
  set padded_area [expr {$padded_area + ($width + $padding) * $height}]
}
set density [expr {ceil(100 * 1.15 * $padded_area / $free_area) / 100}]
puts [format "place: free rows %.0f um2, cells %.0f um2 (%.0f um2 padded), target density %.2f" \
  $free_area $cell_area $padded_area $density]

# Timing-driven global placement is left off because its rebuffering ran for over an hour on this
# netlist, against 12 minutes without it.
# Congestion inflation may not raise any region above 80%, so that the register file stays routable.
# The register file is pre-placed as an array of entries in rows and bits in columns
# (flow/rf_place.tcl), and released once the global placer has placed the rest around it.
source flow/rf_place.tcl
global_placement -density $density -routability_driven -routability_max_density 0.8 -pad_left 1 -pad_right 1
foreach inst $array_cells {
  $inst setPlacementStatus PLACED
}
source flow/stitch.tcl

# electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
join_fence
detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/5_place_before_repair.rpt

# Timing repair, with SLVT allowed, takes most of the stage's time. CI sets PLACE_TIMING to 0 and
# checks the structure of the placement without it.
# A first pass gives up near -150 ps. A second pass with 20 ps of margin went on to -85 ps.
if {![info exists ::env(PLACE_TIMING)] || $::env(PLACE_TIMING)} {
  repair_timing -setup
  join_fence
  detailed_placement -max_displacement $legal_reach
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 20
  join_fence
  detailed_placement -max_displacement $legal_reach
}
optimize_mirroring
check_placement -verbose
check_constraints

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
estimate_parasitics -placement
source flow/report.tcl
