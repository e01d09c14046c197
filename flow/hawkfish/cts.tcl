set repair_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

load_stage 5_place
set_layout_dont_use
estimate_parasitics -placement

# CLOCK TREES
# The tree builder takes each strip's clock pin with the internal latency that its timing view gives,
# so the top's registers, the east column among them, come out level with the strips' registers.
# The seed SRAMs' clock pins are built 0.8 ns ahead, as in the strips, for their input hold.
set sram_clock_pins [clock_pins_of RM_IHPSG13_1P_512x16_c2_bm_bist A_CLK]
set_clock_latency -0.8 $sram_clock_pins
clock_tree_synthesis -sink_clustering_size 8 {*}$tree_options

# PORT BUDGETS
# Read again behind the tree, so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_arrivals {clk_core clk_axi}

# AXI CLOCK ALIGNMENT
# clk_axi has no strips to wait for, and its tree ends early. Its registers exchange data with the
# core's at the same edges, so a chain of buffers at its port brings it level with clk_core. The
# chain is judged on global routes: placement estimates price the core tree's long trunks some
# 0.25 ns slower than they route, and hundreds of crossing bits would get hold cells for that.
set_routing_room TopMetal1
global_route -congestion_iterations 100
estimate_parasitics -global_routing
global_route -start_incremental
match_tree_latency clk_axi clk_core sg13g2_buf_4 refresh_global_routes
detailed_placement
refresh_global_routes
report_clock_arrivals {clk_core clk_axi}
report_block_clock_pins bin_slice clk

# TIMING REPAIR
repair_design -slew_margin 20 -cap_margin 20 {*}$repair_options
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
global_connect
check_placement

check_supplies
check_constraints {rst_core_n rst_axi_n}
estimate_parasitics -global_routing
report_clock_arrivals {clk_core clk_axi}
report_timing_summary $build_dir/reports/6_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 6_cts
