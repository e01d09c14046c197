source [file join [file dirname [info script]] setup.tcl]

load_stage 4_global
set_layout_dont_use
release_guides

# SPARE CELLS
# Clusters in the band under the western SRAM (write path), the band under the middle one (control)
# and the lanes' region at the east end.
lassign [box_microns [[ord::get_db_block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
set srams [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
lassign [box_microns [[lindex $srams 1] getBBox]] middle_x0
lassign [box_microns [[lindex $srams end] getBBox]] east_x0 sram_y0 east_x1
set band_top [expr {$sram_y0 - 3.78}]
set clock [[[ord::get_db_block] findBTerm clk] getNet]
place_spare_region write [list $core_x0 $core_y0 $middle_x0 $band_top] $clock
place_spare_region control [list $middle_x0 $core_y0 $east_x0 $band_top] $clock
place_spare_region lanes [list $east_x0 $core_y0 $core_x1 $band_top] $clock
place_spare_region lanes [list [expr {$east_x1 + 4.8}] $band_top $core_x1 $core_y1] $clock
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
check_constraints
estimate_parasitics -placement
report_timing_summary $build_dir/reports/5_place
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 5_place
write_verilog $build_dir/5_place.v
