set block hawkfish
set build_dir build/hawkfish
set sdc_file constraints/hawkfish_func.sdc
set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/session.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/grid.tcl
source $flow_dir/common/scan.tcl

# Layout steps time setup at the slow corner, with the strip's placed timing view.
set corners slow
set slice_views build/bin_slice/views
lassign [sram_views RM_IHPSG13_1P_512x16_c2_bm_bist] macro_lefs macro_libs
lappend macro_lefs $slice_views/bin_slice.lef
dict lappend macro_libs slow $slice_views/bin_slice_slow.lib
set macro_orientations {RM_IHPSG13_1P_512x16_c2_bm_bist {R0 MX} bin_slice R0}
read_timing_views $corners $macro_libs

set place_density 0.60
