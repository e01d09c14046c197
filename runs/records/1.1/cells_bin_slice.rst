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
placed_cells        23442    23442  DEF components (56052) less fillers (32607) and macros (3)
synth_cells         20172    20172  netlist cells (20175) less macros (3)
logic_cells         19718    19718  synth_cells less buffers and tie cells
registers            2858     2858  flip-flops in the netlist
============  ===========  =======  ==========================================================

placed_cells leaves out fillers and macros (SRAMs and partitions) and counts the 157 antenna diodes and 90 tie cells. The layout holds 0 tap cells.

Cells are matched by instance name, with the DEF's escapes taken out. 18942 synthesis cells keep their names in the layout, 2858 of them flip-flops replaced in place by their scan twins and 207 others resized. These count as neither added nor removed.

Cells added after synthesis
---------------------------

=================================  =====
class                              cells
=================================  =====
clock tree buffers and inverters     677
clock gates                            0
scan (lockup latches, stitching)       0
repair buffers                      2933
logic remapped in the layout flow    641
hold and delay cells                   2
tie cells                             90
antenna cells                        157
other                                  0
added in all                        4500
=================================  =====

Synthesis cells not in the layout
---------------------------------

=====================  =====
class                  cells
=====================  =====
buffers and inverters    736
logic                    492
tie cells                  2
removed in all          1230
=====================  =====

placed_cells - synth_cells = 23442 - 20172 = 3270, and added - removed = 4500 - 1230 = 3270.
