set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
file mkdir $build_dir/reports

# The standard cells are read first so that the constraints are in ps and fF.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x256.lib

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

proc load_stage {database} {
  global platform_dir
  read_db $database
  read_constraints
  source $platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
}
