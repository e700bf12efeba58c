set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
file mkdir $build_dir/reports

# The standard cells are read first so that the constraints are in ps and fF. Stages that repair
# hold also load the fast corner.
if {![info exists corners]} {
  set corners {ss}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [string toupper $corner]
  set corner_flag [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$corner_flag [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] 0]
    }
  }
  read_liberty {*}$corner_flag $lib_dir/fakeram_256x128.lib
  read_liberty {*}$corner_flag $lib_dir/fakeram7_256x256.lib
}

# A constraint that matches nothing stops the flow.
proc read_constraints {} {
  sta::redirect_string_begin
  set failed [catch {read_sdc constraints/adrift_ce.sdc} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $message
  }
  if {[regexp {not found} $messages]} {
    error "constraints/adrift_ce.sdc names objects that do not exist"
  }
}

# Every endpoint must be constrained and every register clocked.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set messages [sta::redirect_string_end]
  if {[string trim $messages] ne ""} {
    puts $messages
    error "check_setup reports problems"
  }
}

# The registers whose shortest paths reach a macro's inputs, found from the timing graph, by their
# database names.
proc launching_registers {macro} {
  set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
  set registers {}
  foreach path_end [find_timing_paths -to $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set pins [[$path_end path] pins]
    for {set index [expr {[llength $pins] - 1}]} {$index > 0} {incr index -1} {
      set clock_pin [lindex $pins $index]
      set output [lindex $pins [expr {$index - 1}]]
      if {[get_name [$clock_pin port]] eq "CLK" && [get_name [$output port]] in {Q QN}
          && [get_full_name [$clock_pin instance]] eq [get_full_name [$output instance]]} {
        dict set registers [[sta::sta_to_db_inst [$clock_pin instance]] getName] 1
        break
      }
    }
  }
  return [dict keys $registers]
}

# Clock arrival at every register's clock pin in ps, {name {corner ps}} by database name, for the
# rising edge. Timing must be up to date.
proc register_latencies {side} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$edge eq "rise"} {
        dict set found [$inst getName] $corner [expr {$time * 1e12}]
      }
    }
  }
  return $found
}

# Legalisation may move a cell up to 100 um across and 60 um up or down, so that buffers that the tree
# builder or repair drop between two facing pin edges, where no rows are left, reach the band.
set legal_reach {100 60}

# Buffers that repair or the clock tree adds inside a fence join its group, or
# legalisation would push them out of the region.
proc join_fence {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}

proc load_stage {database} {
  global platform_dir
  read_db $database
  read_constraints
  source $platform_dir/setRC.tcl
  # The same list as synthesis (flow/dont_use.txt).
  set list [open flow/dont_use.txt]
  set cells {}
  foreach line [split [read $list] \n] {
    if {![string match #* $line]} {
      lappend cells {*}$line
    }
  }
  close $list
  set_dont_use $cells
}
