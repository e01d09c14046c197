source [file join [file dirname [info script]] setup.tcl]

set sdc_file constraints/bin_slice_views.sdc
load_stage 5_place
estimate_parasitics -placement

# TIMING VIEW
set corner [lindex $corners 0]
file mkdir $build_dir/views
write_timing_model -library_name bin_slice_$corner -cell_name bin_slice $build_dir/views/bin_slice_$corner.lib

# ABSTRACT
# The slow session writes the abstract; every layer that the strip uses is closed to the top's wires.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/bin_slice.lef
}
