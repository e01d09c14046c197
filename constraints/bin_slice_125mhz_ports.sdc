# PORT BUDGETS OF THE 125 MHZ GRADE
# One core cycle from a top register to the strip's input register, and from the strip's output
# register to the top's. Each budget is the top's share of the 7.74 ns window.

# LOADS
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# HISTOGRAM WRITE, SEED COLUMN, PROCESSING AND CONFIG
set input_budget 4.8
set data_inputs [get_ports {slice_id* hist_* win_* ctl_* cfg_* scan_en test_mode}]
set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

# RESET
set reset_budget 4.1
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# OUTPUT
set output_budget 3.0
set_output_delay {*}$outside -max $output_budget [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]
