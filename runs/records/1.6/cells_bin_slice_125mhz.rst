.. Written by scripts/cell_accounting.py from the sign-off's report and layout.

Cell accounting of bin_slice
============================

:report: build/signoff/bin_slice_125mhz/report.json
:layout: build/bin_slice_125mhz/final.def (as listed in report.json)
:synthesis: build/synth-bin_slice_125mhz/netlist.v (as listed in report.json)

Counts
------

============  ===========  =======  ==========================================================
figure        report.json  counted  counted as
============  ===========  =======  ==========================================================
placed_cells        24168    24168  DEF components (55812) less fillers (31641) and macros (3)
synth_cells         20276    20276  netlist cells (20279) less macros (3)
logic_cells         19821    19821  synth_cells less buffers and tie cells
registers            2858     2858  flip-flops in the netlist
============  ===========  =======  ==========================================================

placed_cells leaves out fillers and macros (SRAMs and partitions) and counts the 157 antenna diodes and 182 tie cells. The layout holds 0 tap cells.

Cells are matched by instance name, with the DEF's escapes taken out. 19142 synthesis cells keep their names in the layout, 2858 of them flip-flops replaced in place by their scan twins and 304 others resized. These count as neither added nor removed.

Cells added after synthesis
---------------------------

=================================  =====
class                              cells
=================================  =====
spare cells                          414
clock tree buffers and inverters     694
clock gates                            0
scan (lockup latches, stitching)       0
repair buffers                      3192
logic remapped in the layout flow    475
hold and delay cells                   4
tie cells                             90
antenna cells                        157
other                                  0
added in all                        5026
=================================  =====

Synthesis cells not in the layout
---------------------------------

=====================  =====
class                  cells
=====================  =====
buffers and inverters    743
logic                    389
tie cells                  2
removed in all          1134
=====================  =====

placed_cells - synth_cells = 24168 - 20276 = 3892, and added - removed = 5026 - 1134 = 3892.
