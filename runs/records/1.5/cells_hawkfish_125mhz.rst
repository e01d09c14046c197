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
placed_cells         9963     9963  DEF components (70492) less fillers (60521) and macros (8)
synth_cells          4948     4948  netlist cells (4956) less macros (8)
logic_cells          4661     4661  synth_cells less buffers and tie cells
registers            2063     2063  flip-flops in the netlist
============  ===========  =======  ==========================================================

placed_cells leaves out fillers and macros (SRAMs and partitions) and counts the 0 antenna diodes and 157 tie cells. The layout holds 0 tap cells.

Cells are matched by instance name, with the DEF's escapes taken out. 4635 synthesis cells keep their names in the layout, 2063 of them flip-flops replaced in place by their scan twins and 277 others resized. These count as neither added nor removed.

Cells added after synthesis
---------------------------

=================================  =====
class                              cells
=================================  =====
spare cells                          477
clock tree buffers and inverters     554
clock gates                            0
scan (lockup latches, stitching)       0
repair buffers                      4151
logic remapped in the layout flow     27
hold and delay cells                  68
tie cells                             51
antenna cells                          0
other                                  0
added in all                        5328
=================================  =====

Synthesis cells not in the layout
---------------------------------

=====================  =====
class                  cells
=====================  =====
buffers and inverters    290
logic                     21
tie cells                  2
removed in all           313
=====================  =====

placed_cells - synth_cells = 9963 - 4948 = 5015, and added - removed = 5328 - 313 = 5015.
