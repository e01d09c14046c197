.. Written by scripts/cell_accounting.py from the sign-off's report and layout.

Cell accounting of hawkfish
===========================

:report: build/signoff/hawkfish/report.json
:layout: build/hawkfish/final.def (as listed in report.json)
:synthesis: build/synth-hawkfish/netlist.v (as listed in report.json)

Counts
------

============  ===========  =======  ==========================================================
figure        report.json  counted  counted as
============  ===========  =======  ==========================================================
placed_cells         9893     9893  DEF components (65768) less fillers (55867) and macros (8)
synth_cells          4867     4867  netlist cells (4875) less macros (8)
logic_cells          4593     4593  synth_cells less buffers and tie cells
registers            2067     2067  flip-flops in the netlist
============  ===========  =======  ==========================================================

placed_cells leaves out fillers and macros (SRAMs and partitions) and counts the 0 antenna diodes and 156 tie cells. The layout holds 0 tap cells.

Cells are matched by instance name, with the DEF's escapes taken out. 4595 synthesis cells keep their names in the layout, 2067 of them flip-flops replaced in place by their scan twins and 207 others resized. These count as neither added nor removed.

Cells added after synthesis
---------------------------

=================================  =====
class                              cells
=================================  =====
spare cells                          477
clock tree buffers and inverters     468
clock gates                            0
scan (lockup latches, stitching)       0
repair buffers                      4247
logic remapped in the layout flow      0
hold and delay cells                  56
tie cells                             50
antenna cells                          0
other                                  0
added in all                        5298
=================================  =====

Synthesis cells not in the layout
---------------------------------

=====================  =====
class                  cells
=====================  =====
buffers and inverters    270
tie cells                  2
removed in all           272
=====================  =====

placed_cells - synth_cells = 9893 - 4867 = 5026, and added - removed = 5298 - 272 = 5026.
