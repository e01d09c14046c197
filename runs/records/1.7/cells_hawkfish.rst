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
placed_cells         9870     9870  DEF components (65197) less fillers (55319) and macros (8)
synth_cells          4885     4885  netlist cells (4893) less macros (8)
logic_cells          4609     4609  synth_cells less buffers and tie cells
registers            2069     2069  flip-flops in the netlist
============  ===========  =======  ==========================================================

placed_cells leaves out fillers and macros (SRAMs and partitions) and counts the 0 antenna diodes and 154 tie cells. The layout holds 0 tap cells.

Cells are matched by instance name, with the DEF's escapes taken out. 4610 synthesis cells keep their names in the layout, 2069 of them flip-flops replaced in place by their scan twins and 261 others resized. These count as neither added nor removed.

Cells added after synthesis
---------------------------

=================================  =====
class                              cells
=================================  =====
spare cells                          477
clock tree buffers and inverters     488
clock gates                            0
scan (lockup latches, stitching)       0
repair buffers                      4191
logic remapped in the layout flow      0
hold and delay cells                  56
tie cells                             48
antenna cells                          0
other                                  0
added in all                        5260
=================================  =====

Synthesis cells not in the layout
---------------------------------

=====================  =====
class                  cells
=====================  =====
buffers and inverters    273
tie cells                  2
removed in all           275
=====================  =====

placed_cells - synth_cells = 9870 - 4885 = 4985, and added - removed = 5260 - 275 = 4985.
