# The hand-off views leave out drivers and derates, which the chip applies to the block as a whole.

# CLOCKS
source [file join [file dirname [info script]] grade_125mhz.sdc]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]

# MODE
# The views time the functional mode, with the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# LOADS
set_load 0.01 [all_outputs]
