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
placed_cells        24111    24111  DEF components (55789) less fillers (31675) and macros (3)
synth_cells         20172    20172  netlist cells (20175) less macros (3)
logic_cells         19718    19718  synth_cells less buffers and tie cells
registers            2858     2858  flip-flops in the netlist
============  ===========  =======  ==========================================================

placed_cells leaves out fillers and macros (SRAMs and partitions) and counts the 157 antenna diodes and 182 tie cells. The layout holds 0 tap cells.

Cells are matched by instance name, with the DEF's escapes taken out. 18919 synthesis cells keep their names in the layout, 2858 of them flip-flops replaced in place by their scan twins and 272 others resized. These count as neither added nor removed.

Cells added after synthesis
---------------------------

=================================  =====
class                              cells
=================================  =====
spare cells                          414
clock tree buffers and inverters     704
clock gates                            0
scan (lockup latches, stitching)       0
repair buffers                      3188
logic remapped in the layout flow    625
hold and delay cells                  14
tie cells                             90
antenna cells                        157
other                                  0
added in all                        5192
=================================  =====

Synthesis cells not in the layout
---------------------------------

=====================  =====
class                  cells
=====================  =====
buffers and inverters    718
logic                    533
tie cells                  2
removed in all          1253
=====================  =====

placed_cells - synth_cells = 24111 - 20172 = 3939, and added - removed = 5192 - 1253 = 3939.
