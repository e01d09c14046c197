set repair_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# The tree is built, so the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
load_stage 6_cts
set_layout_dont_use

# GLOBAL ROUTE
set_routing_room TopMetal1
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/7_route.congestion.rpt
estimate_parasitics -global_routing
report_clock_arrivals {clk_core clk_axi}
report_timing_summary $build_dir/reports/7_global_route

# AXI CLOCK ALIGNMENT
# The chain at clk_axi's port is chosen again on global routes, which time the long trunks of the
# core tree nearer to their routed delay than placement does.
global_route -start_incremental
match_tree_latency clk_axi clk_core [crossing_capture_pins clk_axi clk_core] 0.03 sg13g2_buf_4 refresh_global_routes
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_arrivals {clk_core clk_axi}

# TIMING REPAIR ON GLOBAL ROUTES
# Closing the session reroutes the changed nets, and in congested places a repaired net can come back
# longer than repair priced it. Repair then runs again, three rounds at most. Hold keeps the margin
# of the tree stage, as does the repair on extracted wires, which pads what routing breaks.
foreach round {1 2 3} {
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20 {*}$repair_options
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.03 {*}$hold_options
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts [format "repair round %d on global routes: setup %.3f ns, hold %.3f ns" $round [worst_slack -max] [worst_slack -min]]
    if {[worst_slack -max] >= 0.0 && [worst_slack -min] >= 0.0} break
}
report_timing_summary $build_dir/reports/7_global_repair
stop_if_missed 0.05

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

# FILL
# Plain fill cells only, placed before detailed routing: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/7_route.drc -verbose 1
save_stage 7_route

check_antennas -report_file $build_dir/reports/7_route.antenna.rpt

# ROUTED TIMING
# The ECO stage repairs what routing broke, on these extracted wires.
read_extracted_wires $build_dir/7_route.spef
report_clock_arrivals {clk_core clk_axi}
report_timing_summary $build_dir/reports/7_route
