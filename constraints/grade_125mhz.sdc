# 125 MHZ GRADE
# The grade's clock periods, set here alone and read by each of its constraint files. clk_axi is
# clk_core divided by two outside the block, with rising edges aligned.
set core_period 8.0
set axi_period [expr {2 * $core_period}]
