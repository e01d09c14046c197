.. Written by scripts/cell_accounting.py from the sign-off's report and layout.

Cell accounting of hawkfish
===========================

:report: build/signoff/hawkfish_125mhz/report.json
:layout: build/hawkfish_125mhz/final.def (as listed in report.json)
:synthesis: build/synth-hawkfish_125mhz/netlist.v (as listed in report.json)

Counts
------

============  ===========  =======  ==========================================================
figure        report.json  counted  counted as
============  ===========  =======  ==========================================================
placed_cells         9809     9809  DEF components (64967) less fillers (55150) and macros (8)
synth_cells          4963     4963  netlist cells (4971) less macros (8)
logic_cells          4663     4663  synth_cells less buffers and tie cells
registers            2069     2069  flip-flops in the netlist
============  ===========  =======  ==========================================================

placed_cells leaves out fillers and macros (SRAMs and partitions) and counts the 0 antenna diodes and 154 tie cells. The layout holds 0 tap cells.

Cells are matched by instance name, with the DEF's escapes taken out. 4652 synthesis cells keep their names in the layout, 2069 of them flip-flops replaced in place by their scan twins and 271 others resized. These count as neither added nor removed.

Cells added after synthesis
---------------------------

=================================  =====
class                              cells
=================================  =====
spare cells                          477
clock tree buffers and inverters     508
clock gates                            0
scan (lockup latches, stitching)       0
repair buffers                      4055
logic remapped in the layout flow     12
hold and delay cells                  57
tie cells                             48
antenna cells                          0
other                                  0
added in all                        5157
=================================  =====

Synthesis cells not in the layout
---------------------------------

=====================  =====
class                  cells
=====================  =====
buffers and inverters    299
logic                     10
tie cells                  2
removed in all           311
=====================  =====

placed_cells - synth_cells = 9809 - 4963 = 4846, and added - removed = 5157 - 311 = 4846.
