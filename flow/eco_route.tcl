# Route of the ECO's changed nets, antenna repair, fill, the routed database and its extraction.
# Reads 9_eco.odb and writes 9_eco_route.odb and 9_eco_route.spef, which flow/eco_vt.tcl closes.
set corners {ss ff}
set ::clock_tree_built 1
source flow/load.tcl
source flow/route_violations.tcl
load_stage $build_dir/9_eco.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# signal nets that the ECO left without wires
set unrouted 0
foreach net [$block getNets] {
  if {[lsearch {POWER GROUND} [$net getSigType]] >= 0 || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco route: $unrouted nets to route"

if {$unrouted > 0} {
  # Every signal net is routed again from its guides. With the unchanged nets' wires kept, the
  # router's first iteration passed 49 GB at 8 threads (E2), and at 4 threads the machine's 47 GB
  # were used up just past a fifth of it (E3); the route stage from guides alone peaks at 41.4 GB (R10).
  foreach net [$block getNets] {
    if {[lsearch {POWER GROUND} [$net getSigType]] < 0 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set drc_report $build_dir/reports/9_eco_drc.rpt
  route_detailed $drc_report -drc_report_iter_step 1
  set violations [route_violations $drc_report]
  puts "eco route: $violations violations in the report (at most 10,000 a type)"
  if {$violations == 0} {
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
      repair_antennas
      route_detailed $drc_report
    }
  }
}
check_antennas -report_file $build_dir/reports/9_eco_antennas.rpt

# fill
# Each flavour needs its own fillers beside its cells (DPL-0050 otherwise).
set fillers {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/9_eco_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_eco_route.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_eco_route.spef
}
# port budgets against the extracted clock arrival, as in flow/eco.tcl
read_constraints
set stage 9_eco
source flow/report.tcl
source flow/clock_report.tcl
