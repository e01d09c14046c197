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
placed_cells        10079    10079  DEF components (65521) less fillers (55434) and macros (8)
synth_cells          4948     4948  netlist cells (4956) less macros (8)
logic_cells          4651     4651  synth_cells less buffers and tie cells
registers            2067     2067  flip-flops in the netlist
============  ===========  =======  ==========================================================

placed_cells leaves out fillers and macros (SRAMs and partitions) and counts the 0 antenna diodes and 155 tie cells. The layout holds 0 tap cells.

Cells are matched by instance name, with the DEF's escapes taken out. 4653 synthesis cells keep their names in the layout, 2067 of them flip-flops replaced in place by their scan twins and 251 others resized. These count as neither added nor removed.

Cells added after synthesis
---------------------------

=================================  =====
class                              cells
=================================  =====
spare cells                          477
clock tree buffers and inverters     568
clock gates                            0
scan (lockup latches, stitching)       0
repair buffers                      4276
logic remapped in the layout flow      0
hold and delay cells                  56
tie cells                             49
antenna cells                          0
other                                  0
added in all                        5426
=================================  =====

Synthesis cells not in the layout
---------------------------------

=====================  =====
class                  cells
=====================  =====
buffers and inverters    293
tie cells                  2
removed in all           295
=====================  =====

placed_cells - synth_cells = 10079 - 4948 = 5131, and added - removed = 5426 - 295 = 5131.
