# The placement estimate against the extraction, net by net, on the routed database that the ECO
# reads (8_route.odb and the ECO's 8_route.spef), at SS. Writes two tables to the reports folder,
# summarised by flow/estimate_error.py; flow/eco.tcl scales the estimate by what they show.
# Run: openroad -exit -threads 4 flow/estimate_error.tcl
set corners {ss}
set ::clock_tree_built 1
source flow/load.tcl
load_stage $build_dir/8_route.odb
set block [ord::get_db_block]
set corner [sta::cmd_scene]
set no_arrival 0
proc finite {value} {
  if {![string is double -strict $value] || [catch {expr {abs($value) < 1e20}} small]} {
    return 0
  }
  return $small
}
proc dump {file} {
  set ::no_arrival 0
  global block corner build_dir
  set out [open $file w]
  foreach net [$block getNets] {
    if {[lsearch {POWER GROUND} [$net getSigType]] >= 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set sn [sta::find_net [$net getName]]
    if {$sn eq "NULL"} continue
    set wc [sta::Net_wire_capacitance $sn $corner max]
    set drv ""; set loads {}
    foreach it $iterms {
      set pname "[[$it getInst] getName]/[[$it getMTerm] getName]"
      if {[$it isOutputSignal]} {set drv $pname} else {lappend loads $pname}
    }
    if {$drv eq ""} continue
    set da [get_property [get_pins $drv] arrival_max_rise]
    set worst 0; set wslew 0
    foreach l $loads {
      set p [get_pins $l]
      set a [get_property $p arrival_max_rise]
      set s [get_property $p slew_max_rise]
      # A pin without a finite arrival (an unclocked net, such as a tie) is counted and left out.
      if {![finite $a] || ![finite $da] || ![finite $s]} {
        incr ::no_arrival
        continue
      }
      if {$a - $da > $worst} {set worst [expr {$a - $da}]}
      if {$s > $wslew} {set wslew $s}
    }
    puts $out "[$net getName]\t[llength $loads]\t$wc\t$worst\t$wslew"
  }
  close $out
  puts "estimate_error: $file, $::no_arrival load pins without an arrival left out"
}
estimate_parasitics -placement
report_worst_slack -max
dump $build_dir/reports/estimate_error_est.tsv
read_spef $build_dir/8_route.spef
report_worst_slack -max
dump $build_dir/reports/estimate_error_ext.tsv
