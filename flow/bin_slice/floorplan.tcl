source [file join [file dirname [info script]] setup.tcl]

read_layout_views $macro_lefs
read_verilog build/synth-$level/netlist.v
link_design $block
read_sdc $sdc_file
set_wire_values

# OUTLINE
# The strip is 3000 x 419.58 um, 111 rows of the top's 3.78 um grid, with 108 rows inside.
initialize_floorplan -die_area {0 0 3000 419.58} -core_area {4.8 3.78 2995.2 412.02} -site CoreSite
make_routing_tracks
set_routing_layers -signal Metal2-Metal5

# HISTOGRAM LINE BUFFER
# The three SRAMs lie flush with the upper core edge, west to east, pins facing the logic band below.
set sram_top 412.02
set srams [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
place_macro_row $srams 4.8 [expr {$sram_top - $sram_height}] 9.6 R0
cut_rows -halo_width_x 4.8 -halo_width_y 3.78

foreach sram $srams {
    keep_pin_room $sram 3.78 18.9
}

# LANES
# The lanes, window and kernel take the east end, free of SRAM, and the band under the eastern SRAM.
set east_sram [[lindex $srams end] getBBox]
set east_sram_x0 [ord::dbu_to_microns [$east_sram xMin]]
set east_sram_x1 [ord::dbu_to_microns [$east_sram xMax]]
set band_top [expr {[ord::dbu_to_microns [$east_sram yMin]] - 3.78}]
guide_cells lanes {gen_lane* u_window* u_kernel*} [list \
    [list [expr {$east_sram_x1 + 4.8}] 3.78 2995.2 412.02] \
    [list $east_sram_x0 3.78 [expr {$east_sram_x1 + 4.8}] $band_top]]

# PINS
# Inputs enter on the west edge in the logic band, grouped by interface; outputs leave on the east edge.
set west_ports [ordered_ports {scan_en test_mode scan_in* cfg_valid cfg_addr* cfg_data* ctl_valid ctl_beat* ctl_sof ctl_sol ctl_eol ctl_eof win_valid win_col* clk rst_n slice_id* hist_valid hist_beat* hist_addr* hist_bins*}]
place_edge_pins $west_ports west Metal3 10.08 [expr {$sram_top - $sram_height - 10.0}]
set east_ports [ordered_ports {scan_out* out_valid out_sof out_sol out_eol out_eof out_bins*}]
place_edge_pins $east_ports east Metal3 150.0 270.0

check_macros $macro_orientations
save_stage 1_floorplan
