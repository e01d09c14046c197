source flow/common/session.tcl
set corner $::env(FILL_CORNER)
set corners [list $corner]

# The strip's timing view at one corner, written as its own views are, from the fill parasitics.
lassign [sram_views RM_IHPSG13_1P_512x64_c2_bm_bist] macro_lefs macro_libs
read_timing_views $corners $macro_libs
set slice_dir [expr {[info exists ::env(FILL_SLICE_DIR)] ? $::env(FILL_SLICE_DIR) : "bin_slice"}]
read_db $::env(FILL_BUILD)/$slice_dir/final.odb
set sdc_name [expr {[info exists ::env(FILL_SDC)] ? $::env(FILL_SDC) : "bin_slice"}]
read_sdc constraints/${sdc_name}_views.sdc
set_wire_values
set_propagated_clock [all_clocks]
read_spef $::env(FILL_SPEF)

file mkdir [file dirname $::env(FILL_VIEW)]
write_timing_model -library_name bin_slice_$corner -cell_name bin_slice $::env(FILL_VIEW)
puts "fill view bin_slice $corner: finished"
