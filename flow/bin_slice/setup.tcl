set block bin_slice
# SPEED GRADE
# A grade other than the base one has a level, a build folder and constraint files of its own.
set grade [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "" ? "_$::env(FLOW_GRADE)" : ""}]
set level $block$grade
set build_dir build/$level
set sdc_file constraints/${level}_func.sdc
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

# FILL ALLOWANCE
# The 125 MHz grade's repair sees the capacitance that the metal fill adds, in fF per um: the strip's
# figures of the fill estimate on release 1.4, and for the placement estimate 13% of the platform's
# signal wire, the share that fill added to the strip's extracted wire there.
if {$grade ne ""} {
    set fill_capacitance {Metal2 0.0130 Metal3 0.0251 Metal4 0.0151 Metal5 0.0295 signal 0.023}
}
