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
placed_cells         9383     9383  DEF components (70518) less fillers (61127) and macros (8)
synth_cells          4879     4879  netlist cells (4887) less macros (8)
logic_cells          4606     4606  synth_cells less buffers and tie cells
registers            2063     2063  flip-flops in the netlist
============  ===========  =======  ==========================================================

placed_cells leaves out fillers and macros (SRAMs and partitions) and counts the 0 antenna diodes and 50 tie cells. The layout holds 0 tap cells.

Cells are matched by instance name, with the DEF's escapes taken out. 4593 synthesis cells keep their names in the layout, 2063 of them flip-flops replaced in place by their scan twins and 246 others resized. These count as neither added nor removed.

Cells added after synthesis
---------------------------

=================================  =====
class                              cells
=================================  =====
clock tree buffers and inverters     458
clock gates                            0
scan (lockup latches, stitching)       0
repair buffers                      4147
logic remapped in the layout flow     15
hold and delay cells                 120
tie cells                             50
antenna cells                          0
other                                  0
added in all                        4790
=================================  =====

Synthesis cells not in the layout
---------------------------------

=====================  =====
class                  cells
=====================  =====
buffers and inverters    270
logic                     14
tie cells                  2
removed in all           286
=====================  =====

placed_cells - synth_cells = 9383 - 4879 = 4504, and added - removed = 4790 - 286 = 4504.
