# The ECO'd top takes its own setup, which points at its own build folder.
source flow/[expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : $::env(FLOW_BLOCK)}]/setup.tcl

set sdc_file constraints/${level}_$::env(FLOW_MODE).sdc
set ::clock_tree_built 1
load_stage final
read_spef $build_dir/final_slow.spef

# CONSTRAINTS AS TIMED
# Read again on the extracted wires, since the port budgets count from the registers' mean clock
# arrival as it stands when the constraints are read.
read_sdc $sdc_file
write_sdc -no_timestamp $build_dir/views/$::env(FLOW_BLOCK)_$::env(FLOW_MODE).sdc
