# CLOCKS
create_clock -name clk_core -period 8.68 [get_ports clk_core]
create_clock -name clk_axi -period 17.36 [get_ports clk_axi]
source [file join [file dirname [info script]] derates.sdc]

# MODE
# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source [file join [file dirname [info script]] hawkfish_ports.sdc]

# RESETS
# Both resets assert at any time and are released through a synchronizer in their own domain.
# Their ports are bound to one core cycle to the synchronizers, and have no hold check.
set reset_ports [get_ports {rst_core_n rst_axi_n}]
set_max_delay 8.68 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
# The first flip-flop of each clocked reset copy samples its port as data: the port counts from its
# own domain's clock, so that the path ends in a setup check, which the limit above replaces.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_axi 0.0 [get_ports rst_axi_n]

# SCAN
# The scan flip-flops check SCD whatever scan_en holds, so the chain ports are timed here too.
# The slices' chains leave at their east edges and cross the die to the south edge, hence the shorter output budget.
set_input_delay {*}$core_outside -max 3.5 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 9.5 [get_ports {scan_in[11]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$axi_outside -max 9.5 [get_ports {scan_out[11]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[11]}]
