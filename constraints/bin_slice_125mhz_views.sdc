# The timing views leave out drivers and derates, which the top applies to the strip as a whole.

# CLOCK
source [file join [file dirname [info script]] grade_125mhz.sdc]
create_clock -name clk -period $core_period [get_ports clk]

# LOADS
set_load 0.01 [all_outputs]
