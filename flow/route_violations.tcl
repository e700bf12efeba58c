# The number of violations that the router left, from its report; a missing report stops the stage.
# The report keeps at most 10,000 of a type, so a count over that is low, but zero is zero.
proc route_violations {report} {
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# The router on a database that already holds wires (antenna rounds, the ECO) can stop with DRT-1231,
# a pin without an access point, on nets that were not touched: going on from P13's saved first
# iteration (R7) stopped so after 12 minutes, on four flop pins. The nets of the pins that it names
# lose their wires and the router runs again, up to four times; any other error stops the stage.
proc remove_wires_of_pin {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set mterm [string range $name [expr {$split + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "route: no cell $inst_name for the pin that the router named"
  }
  set net [[$inst findITerm $mterm] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc route_detailed {drc_report args} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      remove_wires_of_pin $pin
    }
    puts "route: attempt $attempt stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins; their nets' wires are removed"
  }
  error "route: the router still stops with DRT-1231 after four attempts"
}
