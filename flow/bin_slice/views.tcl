source [file join [file dirname [info script]] setup.tcl]

set sdc_file constraints/${level}_views.sdc
load_stage final
set_propagated_clock [all_clocks]
read_spef $build_dir/final_[lindex $corners 0].spef

# TIMING VIEW
set corner [lindex $corners 0]
file mkdir $build_dir/views
report_clock_arrivals clk
write_timing_model -library_name bin_slice_$corner -cell_name bin_slice $build_dir/views/bin_slice_$corner.lib

# ABSTRACT
# The slow session writes the abstract; every layer that the strip uses is closed to the top's wires.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/bin_slice.lef
}
