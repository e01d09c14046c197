Lane count at the first synthesis
=================================

The number of lanes per strip is set once, at the first synthesis, to the value that brings the
whole design nearest 77,000 cells. We synthesized the strip at both accepted values with the
same script and constraints; the top is the same netlist in both cases.

============ ============= ============== =============== ================
NUM_LANES    strip cells   strip area     top cells       whole design
============ ============= ============== =============== ================
2            11,442        653,565 um2    4,958           50,726
4            19,897        748,381 um2    4,958           84,546
============ ============= ============== =============== ================

Strip areas include the three SRAMs (450,313 um2). Both builds meet 8.68 ns by the synthesis
estimate (0.25 ns and 0.18 ns to spare).

Four lanes come nearer to 77,000 cells (7,546 over, against 26,274 under with two), and stay
nearer if the top grows to its estimate of 13,000 cells (92,588 against 58,768). The RTL still
sets two lanes, so the layout figures elsewhere are for two.
