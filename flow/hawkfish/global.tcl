source [file join [file dirname [info script]] setup.tcl]

load_stage 3_scan
set_layout_dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
global_connect

# SCAN CHAINS
# Chains 0 to 7 run through the slices. The core domain's flip-flops in the west column form chains 8 (north)
# and 9 (south), those in the channels and the east column chain 10; the AXI domain is chain 11.
set slice_west [tcl::mathfunc::min {*}[lmap slice [instances_of bin_slice] { [$slice getBBox] xMin }]]
set west_column {}
set elsewhere {}
foreach flop [scan_flops_of_clock clk_core] {
    if {[lindex [location $flop] 0] < $slice_west} {
        lappend west_column $flop
    } else {
        lappend elsewhere $flop
    }
}
set west_column [lsort -command {apply {{a b} {expr {[lindex [location $b] 1] - [lindex [location $a] 1]}}}} $west_column]
foreach index {8 9} part [split_evenly $west_column 2] {
    stitch_chain $index [snake_order $part 40.0]
}
stitch_chain 10 [snake_order $elsewhere 40.0]
stitch_chain 11 [snake_order [scan_flops_of_clock clk_axi] 40.0]
check_chains

check_constraints {rst_core_n rst_axi_n}
check_supply_pins
estimate_parasitics -placement
report_timing_summary $build_dir/reports/4_global
save_stage 4_global
write_verilog $build_dir/4_global.v
