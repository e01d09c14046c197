check_run $::env(FLOW_CHECKS)

# TOOL OPTIONS
# The layout scripts pass these to OpenROAD's commands. The tree is held to 150 ps of skew, and latencies
# set on clock pins are built into it as skew. Design repair also buffers the nets of ports under case
# analysis (scan_en, test_mode), which keep their limits of load and fanout.
set tree_options {-max_skew 0.15 -latency_as_skew}
set repair_options {-case_ports}

# Hold repair pads only the ends that miss the margin. By default it also keeps slack in hand at ends
# that meet it, which put hundreds of delay cells on the top's clock-domain crossings.
set hold_options {-hold_missed_only}

source $::env(FLOW_SCRIPT)
