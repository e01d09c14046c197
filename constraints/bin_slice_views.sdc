# The timing views leave out drivers and derates, which the top applies to the strip as a whole.

# CLOCK
create_clock -name clk -period 8.68 [get_ports clk]

# LOADS
set_load 0.01 [all_outputs]
