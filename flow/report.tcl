set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reports $build_dir/reports

proc group_slack {group} {
  set worst ""
  set total 0.0
  global slow
  foreach path_end [find_timing_paths {*}$slow -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

if {![info exists stage]} {
  set stage 5_place
}
set slow [expr {[llength $corners] > 1 ? {-corner ss} : {}}]
report_checks -path_delay max {*}$slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay max {*}$slow -path_group rf_read -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $reports/${stage}_rf_read.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

set cells 0
set taps 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

set figures [open $reports/${stage}_figures.txt w]
lassign [group_slack clk] worst total
puts $figures [format "setup_wns_ps %.1f" [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]]
puts $figures [format "setup_violations %d" [sta::endpoint_violation_count max]]
puts $figures [format "hold_violations %d" [sta::endpoint_violation_count min]]
puts $figures [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lassign [group_slack rf_read] worst total
puts $figures [format "rf_read_wns_ps %.1f" $worst]
puts $figures [format "rf_read_tns_ps %.1f" $total]
puts $figures [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $figures "cells $cells"
puts $figures "taps $taps"
puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "core_um %.3f %.3f" [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}]]
puts $figures [format "utilisation_pct %.1f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $figures
puts [exec cat $reports/${stage}_figures.txt]
