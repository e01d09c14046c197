# CLOCK
source [file join [file dirname [info script]] grade_125mhz.sdc]
create_clock -name clk -period $core_period [get_ports clk]
source [file join [file dirname [info script]] derates.sdc]

# MODE
# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source [file join [file dirname [info script]] bin_slice_125mhz_ports.sdc]

# SCAN
# The scan flip-flops check SCD whatever scan_en holds, so the chain ports are timed here too. The
# top's chains reach the strip from its south pins, which takes most of the cycle.
set_input_delay {*}$outside -max 6.1 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
