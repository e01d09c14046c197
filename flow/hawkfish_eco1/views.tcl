source [file join [file dirname [info script]] setup.tcl]

set sdc_file constraints/hawkfish_views.sdc
set corner [lindex $corners 0]
read_db $build_dir/final.odb
read_sdc $sdc_file
set_wire_values
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef

# VIEWS
# Named as the frozen top's, since the ECO'd top takes its place.
file mkdir $build_dir/views
write_timing_model -library_name hawkfish_$corner -cell_name hawkfish $build_dir/views/hawkfish_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/hawkfish.lef
}
