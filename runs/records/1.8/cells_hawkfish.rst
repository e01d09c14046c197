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
placed_cells        10088    10088  DEF components (65113) less fillers (55017) and macros (8)
synth_cells          5051     5051  netlist cells (5059) less macros (8)
logic_cells          4776     4776  synth_cells less buffers and tie cells
registers            2093     2093  flip-flops in the netlist
============  ===========  =======  ==========================================================

placed_cells leaves out fillers and macros (SRAMs and partitions) and counts the 0 antenna diodes and 153 tie cells. The layout holds 0 tap cells.

Cells are matched by instance name, with the DEF's escapes taken out. 4778 synthesis cells keep their names in the layout, 2093 of them flip-flops replaced in place by their scan twins and 234 others resized. These count as neither added nor removed.

Cells added after synthesis
---------------------------

=================================  =====
class                              cells
=================================  =====
spare cells                          477
clock tree buffers and inverters     453
clock gates                            0
scan (lockup latches, stitching)       0
repair buffers                      4273
logic remapped in the layout flow      0
hold and delay cells                  58
tie cells                             47
antenna cells                          0
other                                  2
added in all                        5310
=================================  =====

Other holds ``port_buffer`` (2).

Synthesis cells not in the layout
---------------------------------

=====================  =====
class                  cells
=====================  =====
buffers and inverters    271
tie cells                  2
removed in all           273
=====================  =====

placed_cells - synth_cells = 10088 - 5051 = 5037, and added - removed = 5310 - 273 = 5037.
