source [file join [file dirname [info script]] setup.tcl]

load_stage 3_scan
set_layout_dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
global_connect

# SCAN CHAINS
# Chain 0 takes the southern half of the flip-flops and chain 1 the northern half, each from west to east.
set flops [lsort -command {apply {{a b} {expr {[lindex [location $a] 1] - [lindex [location $b] 1]}}}} [scan_flops]]
foreach index {0 1} part [split_evenly $flops 2] {
    stitch_chain $index [snake_order $part 40.0]
}
check_chains

check_constraints
check_supply_pins
estimate_parasitics -placement
report_timing_summary $build_dir/reports/4_global
save_stage 4_global
write_verilog $build_dir/4_global.v
