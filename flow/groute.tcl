set corners {ss ff}
set ::clock_tree_built 1
source flow/load.tcl
load_stage $build_dir/7_grt.odb
source flow/grt_layers.tcl

# The repaired placement routed from the start, in a session of its own; the detailed router reads
# its guides from the database it writes.
pin_access
global_route -congestion_report_file $build_dir/reports/7_groute_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
check_antennas -report_file $build_dir/reports/7_groute_antennas.rpt
write_db $build_dir/7_groute.odb
set stage 7_groute
source flow/report.tcl
source flow/clock_report.tcl
