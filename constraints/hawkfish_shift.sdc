# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_axi -period 40.0 [get_ports clk_axi]
source [file join [file dirname [info script]] derates.sdc]

# MODE
# Shift mode holds the scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_axi_n]

# DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source [file join [file dirname [info script]] hawkfish_ports.sdc]

# SCAN
set_input_delay {*}$core_outside -max 10.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 10.0 [get_ports {scan_in[11]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$axi_outside -max 10.0 [get_ports {scan_out[11]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[11]}]
