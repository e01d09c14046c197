# Deliberate fault: 1 ns more setup uncertainty on both clocks, which tightens every path as a
# period of 7.68 ns would.
set_clock_uncertainty -setup 1.26 [all_clocks]
