# Timing, electrical and clock reports of the final database with its extraction, at SS and FF,
# read from the files that flow/eco_vt.tcl wrote.
set corners {ss ff}
set ::clock_tree_built 1
source flow/load.tcl
load_stage $build_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
# port budgets against the extracted clock arrival, as in flow/eco.tcl
read_constraints
set stage final
source flow/report.tcl
source flow/clock_report.tcl
