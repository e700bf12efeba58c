set corner [string tolower $::env(VIEWS_CORNER)]
set source $::env(VIEWS_SOURCE)

# Either the routed block with its extraction, or the Liberty view inside a wrapper, as the top
# would see it.
if {$source eq "block"} {
  set corners [list $corner]
  source flow/load.tcl
  read_db $build_dir/final.odb
} elseif {$source eq "model"} {
  read_liberty $::env(VIEWS_LIB)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design adrift_ce_top
} else {
  error "VIEWS_SOURCE must be block or model, not $source"
}

# Every port against the clock's edge at the clk pin, with no budget, derate, uncertainty or
# driving cell, which is what the views carry. Setup and hold at the inputs do not depend on the
# period, which cancels below.
set period 1000.0
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 5 [all_outputs]
if {$source eq "block"} {
  read_spef $build_dir/final.spef
}

# A path end lives only until the next search, so its figure is taken at once.
proc worst {figure args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.3f [sta::time_sta_ui [[lindex $ends 0] $figure]]]
}

set out [open $::env(VIEWS_OUT) w]
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set slack [worst slack -${edge}_from $port -path_delay max]
    puts $out [format "%s\tsetup\t%s\t%s" $name $edge [expr {$slack eq "none" ? "none" : [format %.3f [expr {$period - $slack}]]}]]
    set slack [worst slack -${edge}_from $port -path_delay min]
    puts $out [format "%s\thold\t%s\t%s" $name $edge [expr {$slack eq "none" ? "none" : [format %.3f [expr {-$slack}]]}]]
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {kind side} {max max min min} {
      puts $out [format "%s\t%s\t%s\t%s" $name $kind $edge [worst data_arrival_time -${edge}_to $port -path_delay $side]]
    }
  }
}
close $out
