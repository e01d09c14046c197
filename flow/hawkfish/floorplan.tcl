source [file join [file dirname [info script]] setup.tcl]

read_layout_views $macro_lefs
read_verilog build/synth-$level/netlist.v
link_design $block
read_sdc $sdc_file
set_wire_values

# OUTLINE
# 3.60 x 1.80 mm, so that the cells and SRAMs of both levels take 52% of the core.
initialize_floorplan -die_area {0 0 3600.0 1800.0} -core_area {9.6 7.56 3590.4 1787.94} -site CoreSite
make_routing_tracks
set_routing_layers -signal Metal2-TopMetal1
set core_top 1787.94

# SLICES
# Four strips in one column, slice 0 to the north, with channels of six rows between them. Each strip
# stands on the row grid.
set slice_x 460.8
set channel 22.68
set slices [instances_of bin_slice]
set slice_height [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getHeight]]
set slice_pitch [expr {$slice_height + $channel}]
set slice_bottom 22.68
set index 0
foreach slice $slices {
    set y [expr {$slice_bottom + ([llength $slices] - 1 - $index) * $slice_pitch}]
    place_macro -macro_name [$slice getName] -location [list $slice_x $y] -orientation R0 -exact
    $slice setPlacementStatus FIRM
    incr index
}

# SEED LINE BUFFER
# The SRAMs stand at the west edge of the column in two pairs, each pair facing a shared logic band.
set seed_srams [instances_of RM_IHPSG13_1P_512x16_c2_bm_bist]
set sram_height [ord::dbu_to_microns [[[lindex $seed_srams 0] getMaster] getHeight]]
set band 50.4
set top $core_top
foreach sram $seed_srams orientation {R0 MX R0 MX} {
    set y [snap [expr {$top - $sram_height}] 0.42]
    place_macro -macro_name [$sram getName] -location [list 9.6 $y] -orientation $orientation -exact
    $sram setPlacementStatus FIRM
    set top [expr {$y - ($orientation eq "R0" ? $band : 10.08)}]
}
cut_rows -halo_width_x 4.8 -halo_width_y 3.78
foreach sram $seed_srams {
    keep_pin_room $sram 3.78 18.9
}

# PINS
# The histogram input enters below the seed SRAMs, slice 3's quarter southmost and slice 0's northmost.
set lowest_sram [ord::dbu_to_microns [[[lindex $seed_srams end] getBBox] yMin]]
set west_ports [concat [lreverse [ordered_ports {hist_in_data*}]] [ordered_ports {hist_in_valid hist_in_sof hist_in_sol hist_in_eol hist_in_eof clk_core rst_core_n}]]
set west_ports [concat [lrange $west_ports 0 47] [lrange $west_ports 96 end] [lrange $west_ports 48 95]]
place_edge_pins $west_ports west Metal3 [expr {$lowest_sram - 560.0}] [expr {$lowest_sram - 20.0}]

# Each slice's quarter of the output leaves beside that slice's own outputs; markers leave in the middle channel.
set index 0
foreach slice $slices {
    set y [expr {$slice_bottom + ([llength $slices] - 1 - $index) * $slice_pitch}]
    set low [expr {24 * $index}]
    set bits [lrange [ordered_ports {hist_out_data*}] $low [expr {$low + 23}]]
    place_edge_pins $bits east Metal3 [expr {$y + 140.0}] [expr {$y + 280.0}]
    incr index
}
set middle [expr {$slice_bottom + 2 * $slice_pitch - $channel / 2}]
place_edge_pins [ordered_ports {hist_out_valid hist_out_sof hist_out_sol hist_out_eol hist_out_eof}] east Metal3 [expr {$middle - 8.4}] [expr {$middle + 8.4}]

# AXI4-Lite, the interrupt and the top's own scan ports leave under the west column; the slices' chains
# enter there too and leave near the east column, as does chain 10 of the channels and the east column.
set south_west [ordered_ports {clk_axi rst_axi_n s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* irq scan_en test_mode}]
foreach index {0 1 2 3 4 5 6 7 8 9 11} {
    lappend south_west "scan_in\[$index\]"
}
foreach index {8 9 11} {
    lappend south_west "scan_out\[$index\]"
}
place_edge_pins $south_west south Metal2 20.0 450.0
set south_east {}
foreach index {0 1 2 3 4 5 6 7 10} {
    lappend south_east "scan_out\[$index\]"
}
lappend south_east {scan_in[10]}
place_edge_pins $south_east south Metal2 3470.0 3580.0

check_macros $macro_orientations
save_stage 1_floorplan
