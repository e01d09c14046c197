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
placed_cells        10154    10154  DEF components (65681) less fillers (55519) and macros (8)
synth_cells          5163     5163  netlist cells (5171) less macros (8)
logic_cells          4850     4850  synth_cells less buffers and tie cells
registers            2093     2093  flip-flops in the netlist
============  ===========  =======  ==========================================================

placed_cells leaves out fillers and macros (SRAMs and partitions) and counts the 0 antenna diodes and 156 tie cells. The layout holds 0 tap cells.

Cells are matched by instance name, with the DEF's escapes taken out. 4851 synthesis cells keep their names in the layout, 2093 of them flip-flops replaced in place by their scan twins and 237 others resized. These count as neither added nor removed.

Cells added after synthesis
---------------------------

=================================  =====
class                              cells
=================================  =====
spare cells                          477
clock tree buffers and inverters     499
clock gates                            0
scan (lockup latches, stitching)       0
repair buffers                      4146
logic remapped in the layout flow      0
hold and delay cells                 130
tie cells                             50
antenna cells                          0
other                                  1
added in all                        5303
=================================  =====

Other holds ``port_buffer`` (1).

Synthesis cells not in the layout
---------------------------------

=====================  =====
class                  cells
=====================  =====
buffers and inverters    310
tie cells                  2
removed in all           312
=====================  =====

placed_cells - synth_cells = 10154 - 5163 = 4991, and added - removed = 5303 - 312 = 4991.
