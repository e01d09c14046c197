lassign $argv top file_list sdc out threads blackboxes

set_thread_count $threads

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set files {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
    lappend files $line
}
set box_options {}
foreach box $blackboxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$files

# REGISTERS
set_register_policy keep
set_keep_registers

# HIERARCHY
# Logic is optimised across modules, but each cell keeps its module's path in its name for the floorplan.
set_keep_hierarchy -all -across
set_flatten_separator .

# CONSTRAINTS
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/netlist.v
