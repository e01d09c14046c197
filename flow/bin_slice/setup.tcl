set block bin_slice
set build_dir build/bin_slice
set sdc_file constraints/bin_slice_func.sdc
set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/session.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/grid.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/routing.tcl
source $flow_dir/common/placement.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/eco.tcl

# Placement times setup at the slow corner. The tree and routing stages load the slow and fast corners
# together for repair, and each timing view is written in a session of its own corner.
if {[info exists ::env(FLOW_CORNER)]} {
    set corners $::env(FLOW_CORNER)
} elseif {[info exists repair_corners]} {
    set corners $repair_corners
} else {
    set corners slow
}
lassign [sram_views RM_IHPSG13_1P_512x64_c2_bm_bist] macro_lefs macro_libs
set macro_orientations {RM_IHPSG13_1P_512x64_c2_bm_bist R0}
read_timing_views $corners $macro_libs

set place_density 0.60
