.. Written by scripts/cell_accounting.py from the sign-off's report and layout.

Cell accounting of bin_slice
============================

:report: build/signoff/bin_slice/report.json
:layout: build/bin_slice/final.def (as listed in report.json)
:synthesis: build/synth-bin_slice/netlist.v (as listed in report.json)

Counts
------

============  ===========  =======  ==========================================================
figure        report.json  counted  counted as
============  ===========  =======  ==========================================================
placed_cells        23746    23746  DEF components (55559) less fillers (31810) and macros (3)
synth_cells         20004    20004  netlist cells (20007) less macros (3)
logic_cells         19499    19499  synth_cells less buffers and tie cells
registers            2858     2858  flip-flops in the netlist
============  ===========  =======  ==========================================================

placed_cells leaves out fillers and macros (SRAMs and partitions) and counts the 157 antenna diodes and 623 tie cells. The layout holds 0 tap cells.

Cells are matched by instance name, with the DEF's escapes taken out. 18612 synthesis cells keep their names in the layout, 2858 of them flip-flops replaced in place by their scan twins and 153 others resized. These count as neither added nor removed.

Cells added after synthesis
---------------------------

=================================  =====
class                              cells
=================================  =====
clock tree buffers and inverters     583
clock gates                            0
scan (lockup latches, stitching)       0
repair buffers                      2889
logic remapped in the layout flow    812
hold and delay cells                  70
tie cells                            623
antenna cells                        157
other                                  0
added in all                        5134
=================================  =====

Synthesis cells not in the layout
---------------------------------

=====================  =====
class                  cells
=====================  =====
buffers and inverters    753
logic                    637
tie cells                  2
removed in all          1392
=====================  =====

placed_cells - synth_cells = 23746 - 20004 = 3742, and added - removed = 5134 - 1392 = 3742.
