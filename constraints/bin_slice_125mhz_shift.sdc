# CLOCK
# Scan shift runs at 25 MHz in both grades.
create_clock -name clk -period 40.0 [get_ports clk]
source [file join [file dirname [info script]] derates.sdc]

# MODE
# Shift mode holds the scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source [file join [file dirname [info script]] bin_slice_125mhz_ports.sdc]

# SCAN
set scan_budget 12.0
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
