set block hawkfish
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

# Placement times setup at the slow corner, with the strip's routed timing views. The tree and routing
# stages load the slow and fast corners together for repair, and each hand-off view is written in a
# session of its own corner.
if {[info exists ::env(FLOW_CORNER)]} {
    set corners $::env(FLOW_CORNER)
} elseif {[info exists repair_corners]} {
    set corners $repair_corners
} else {
    set corners slow
}
set slice_views build/bin_slice$grade/views
lassign [sram_views RM_IHPSG13_1P_512x16_c2_bm_bist] macro_lefs macro_libs
lappend macro_lefs $slice_views/bin_slice.lef
foreach corner {slow typ fast} {
    dict lappend macro_libs $corner $slice_views/bin_slice_$corner.lib
}
set macro_orientations {RM_IHPSG13_1P_512x16_c2_bm_bist {R0 MX} bin_slice R0}
read_timing_views $corners $macro_libs

set place_density 0.60

# FILL ALLOWANCE
# As in the strip, from the top's figures of the fill estimate on release 1.4, and 20% of the
# platform's signal wire for the placement estimate. TopMetal1 has no line of its own to add to.
if {$grade ne ""} {
    set fill_capacitance {Metal2 0.0279 Metal3 0.0344 Metal4 0.0316 Metal5 0.0153 signal 0.034}
}

# The tree stage pads hold on placement estimates, and the gated branches of the seed buffer come
# out further apart there than routed, so most of its hold and delay cells are not needed on the
# routed tree. It also turns input port buffers into delay cells: 94 in the 125 MHz top, 70 of them
# on hist_in_data, whose routed hold slack is +0.14 ns with a delay cell and would be about +0.08 ns
# with a buffer, and 56 in the base top. The ECO stage takes the padding out, sizes those port
# buffers back to buffer_ports' cell, and repairs hold again on the extracted wires.
set eco_hold_again 1
set port_buffer_cell sg13g2_buf_1
