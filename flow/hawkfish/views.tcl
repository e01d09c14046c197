source [file join [file dirname [info script]] setup.tcl]

set sdc_file constraints/${level}_views.sdc
load_stage final
set_propagated_clock [all_clocks]
read_spef $build_dir/final_[lindex $corners 0].spef

# TIMING VIEW
set corner [lindex $corners 0]
file mkdir $build_dir/views
write_timing_model -library_name hawkfish_$corner -cell_name hawkfish $build_dir/views/hawkfish_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/hawkfish.lef
}
