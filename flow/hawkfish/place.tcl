source [file join [file dirname [info script]] setup.tcl]

load_stage 4_global
set_layout_dont_use

# SPARE CELLS
# Clusters in the west column's register file at its south end, its input checks and seed detector
# beside the histogram input pins, and its seed line buffer east of the SRAMs and between them, in
# the first 100 um of each channel, where the column's logic spills over, and in the output merge
# in the east column, between the lowest and the highest output pin.
set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set slices [lsort -real -index 1 [lmap slice [instances_of bin_slice] { box_microns [$slice getBBox] }]]
set column_x1 [lindex $slices 0 0]
set slices_x1 [lindex $slices 0 2]

# The rows south and north of the strips lie beyond the reach of every spare cluster, so legal
# placement moves any cell out of them.
foreach {y0 y1} [list $core_y0 [lindex $slices 0 1] [lindex $slices end 3] $core_y1] {
    odb::dbBlockage_create $block {*}[lmap value [list $column_x1 $y0 $slices_x1 $y1] { ord::microns_to_dbu $value }]
}
set srams [lsort -real -index 1 [lmap sram [instances_of RM_IHPSG13_1P_512x16_c2_bm_bist] { box_microns [$sram getBBox] }]]
lassign [lindex $srams 0] sram_x0 sram_y0 sram_x1
set seed_y0 [expr {$sram_y0 - 3.78}]
set input_pins [lmap port [get_ports hist_in_*] { lindex [[$block findBTerm [get_full_name $port]] getFirstPinLocation] 2 }]
set input_y0 [ord::dbu_to_microns [tcl::mathfunc::min {*}$input_pins]]
set clock [[$block findBTerm clk_core] getNet]
place_spare_region regs [list $core_x0 $core_y0 $column_x1 $input_y0] $clock
place_spare_region input [list $core_x0 $input_y0 $column_x1 $seed_y0] $clock
place_spare_region seed [list [expr {$sram_x1 + 4.8}] $seed_y0 $column_x1 $core_y1] $clock
foreach lower [lrange $srams 0 end-1] upper [lrange $srams 1 end] {
    set band_y0 [expr {[lindex $lower 3] + 3.78}]
    set band_y1 [expr {[lindex $upper 1] - 3.78}]
    if {$band_y1 - $band_y0 > 20.0} {
        place_spare_region seed [list $sram_x0 $band_y0 $sram_x1 $band_y1] $clock
    }
}
foreach lower [lrange $slices 0 end-1] upper [lrange $slices 1 end] {
    place_spare_region channels [list $column_x1 [lindex $lower 3] [expr {$column_x1 + 100.0}] [lindex $upper 1]] $clock
}
set output_pins [lmap port [get_ports hist_out_*] { lindex [[$block findBTerm [get_full_name $port]] getFirstPinLocation] 2 }]
set output_y0 [ord::dbu_to_microns [tcl::mathfunc::min {*}$output_pins]]
set output_y1 [ord::dbu_to_microns [tcl::mathfunc::max {*}$output_pins]]
place_spare_region merge [list [expr {$slices_x1 + 4.8}] $output_y0 $core_x1 $output_y1] $clock
report_spares
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN RULES
buffer_ports
repair_design -slew_margin 20 -cap_margin 20 {*}$repair_options
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# One tie cell serves up to eight pins nearby, the fanout limit.
merge_tie_cells sg13g2_tielo L_LO 8 60
merge_tie_cells sg13g2_tiehi L_HI 8 60

# LEGAL PLACEMENT
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 {*}$repair_options

# SETUP REPAIR
repair_timing -setup
detailed_placement
global_connect
check_placement

check_supplies
check_constraints {rst_core_n rst_axi_n}
estimate_parasitics -placement
report_timing_summary $build_dir/reports/5_place
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 5_place
write_verilog $build_dir/5_place.v
