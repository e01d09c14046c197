set repair_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

load_stage 5_place
set_layout_dont_use
estimate_parasitics -placement

# CLOCK TREE
# The SRAMs' clock pins are built 1.0 ns ahead of the registers. Their input hold (0.99 ns on A_DIN
# at the slow corner, 0.39 ns at the fast one) exceeds a flip-flop's clock-to-output (0.32 and
# 0.13 ns). The tree gives about 0.4 of the advance at the fast corner, and 0.8 ns left the fast
# corner 0.02 ns short of the hold margin, with delay cells on 77 data pins. The read path into the
# read register gains the same time, and the SRAM inputs keep over 4.5 ns of setup slack.
set sram_clock_pins [clock_pins_of RM_IHPSG13_1P_512x64_c2_bm_bist A_CLK]
set_clock_latency -1.0 $sram_clock_pins

# The input registers are built 0.15 ns early. Inputs may change right at the registers' mean clock
# arrival, and registers at or after the mean missed the hold margin by a few ps at the fast corner,
# which cost 64 delay cells a slice. The inputs have over 3 ns of setup slack to give.
set input_clock_pins [input_register_clock_pins [get_ports {hist_* win_* ctl_* cfg_* slice_id*}]]
puts "clock: [llength $input_clock_pins] input registers built early"
set_clock_latency -0.15 $input_clock_pins
clock_tree_synthesis -sink_clustering_size 8 {*}$tree_options

# PORT BUDGETS
# Read again behind the tree, so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_arrivals clk

# TIMING REPAIR
repair_design -slew_margin 20 -cap_margin 20 {*}$repair_options
repair_timing -setup -setup_margin 0.05
# The repair keeps this margin for later stages too: setup repair on global routes pads hold to it
# again where the tree has skew on purpose. The repair on extracted wires uses the same 0.03 ns.
repair_timing -hold -hold_margin 0.03 {*}$hold_options
detailed_placement
global_connect
check_placement

check_supplies
check_constraints
estimate_parasitics -placement
report_clock_arrivals clk
report_timing_summary $build_dir/reports/6_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 6_cts
