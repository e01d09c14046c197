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

# The output registers are built 0.15 ns late. The output budgets count from the registers' mean
# clock arrival, and over the whole block that mean includes the strips' registers, which come some
# 0.04 ns later than the top's own at the fast corner; flat timing then found the outputs' hold
# 0.001 ns short. The outputs have over 4 ns of setup slack to give.
set output_clock_pins [output_register_clock_pins [get_ports hist_out_*]]
puts "clock: [llength $output_clock_pins] output registers built late"
set_clock_latency 0.15 $output_clock_pins

# The histogram input registers are built 0.15 ns early, as in the strips, for hold at the ports.
set input_clock_pins [input_register_clock_pins [get_ports hist_in_*]]
puts "clock: [llength $input_clock_pins] input registers built early"
set_clock_latency -0.15 $input_clock_pins
clock_tree_synthesis -sink_clustering_size 8 {*}$tree_options

# PORT BUDGETS
# Read again behind the tree, so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_arrivals {clk_core clk_axi}

# AXI CLOCK ALIGNMENT
# clk_axi has no strips to wait for, and its tree ends early. A chain of buffers at its port makes its
# registers at least 0.03 ns later, at both corners, than the 700 or so clk_core registers that capture
# from them (the configuration copies), which sit deep behind their clock gate. Level is not enough:
# a chain step is 0.05 ns at the fast corner, and a launch slightly early puts a hold cell on each
# crossing bit. Only 16 clk_axi registers capture from clk_core. The chain is judged on global routes,
# because placement estimates price the core tree's long trunks some 0.25 ns slower than they route.
set_routing_room TopMetal1
global_route -congestion_iterations 100
estimate_parasitics -global_routing
global_route -start_incremental
set crossing_pins [crossing_capture_pins clk_axi clk_core]
match_tree_latency clk_axi clk_core $crossing_pins 0.03 sg13g2_buf_4 refresh_global_routes
detailed_placement
refresh_global_routes
report_clock_arrivals {clk_core clk_axi}
report_block_clock_pins bin_slice clk

# TIMING REPAIR
repair_design -slew_margin 20 -cap_margin 20 {*}$repair_options
repair_timing -setup -setup_margin 0.05
# The repair keeps this margin for later stages too: setup repair on global routes pads hold to it
# again where the tree has skew on purpose. The repair on extracted wires uses the same 0.03 ns.
repair_timing -hold -hold_margin 0.03 {*}$hold_options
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
