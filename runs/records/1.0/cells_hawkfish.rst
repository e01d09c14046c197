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
placed_cells         9576     9576  DEF components (70796) less fillers (61212) and macros (8)
synth_cells          4838     4838  netlist cells (4846) less macros (8)
logic_cells          4567     4567  synth_cells less buffers and tie cells
registers            2063     2063  flip-flops in the netlist
============  ===========  =======  ==========================================================

placed_cells leaves out fillers and macros (SRAMs and partitions) and counts the 0 antenna diodes and 263 tie cells. The layout holds 0 tap cells.

Cells are matched by instance name, with the DEF's escapes taken out. 4553 synthesis cells keep their names in the layout, 2063 of them flip-flops replaced in place by their scan twins and 243 others resized. These count as neither added nor removed.

Cells added after synthesis
---------------------------

=================================  =====
class                              cells
=================================  =====
clock tree buffers and inverters     602
clock gates                            0
scan (lockup latches, stitching)       0
repair buffers                      3869
logic remapped in the layout flow     17
hold and delay cells                 272
tie cells                            263
antenna cells                          0
other                                  0
added in all                        5023
=================================  =====

Synthesis cells not in the layout
---------------------------------

=====================  =====
class                  cells
=====================  =====
buffers and inverters    266
logic                     17
tie cells                  2
removed in all           285
=====================  =====

placed_cells - synth_cells = 9576 - 4838 = 4738, and added - removed = 5023 - 285 = 4738.
