.. Written by scripts/cell_accounting.py from the sign-off's report and layout.

Cell accounting of hawkfish
===========================

:report: build/signoff/hawkfish_eco1/report.json
:layout: build/hawkfish_eco1/final.def (as listed in report.json)
:synthesis: build/synth-hawkfish_eco1/netlist.v (as listed in report.json)

Counts
------

============  ===========  =======  ==========================================================
figure        report.json  counted  counted as
============  ===========  =======  ==========================================================
placed_cells         9967     9967  DEF components (70926) less fillers (60951) and macros (8)
synth_cells          4887     4887  netlist cells (4895) less macros (8)
logic_cells          4612     4612  synth_cells less buffers and tie cells
registers            2063     2063  flip-flops in the netlist
============  ===========  =======  ==========================================================

placed_cells leaves out fillers and macros (SRAMs and partitions) and counts the 0 antenna diodes and 156 tie cells. The layout holds 0 tap cells.

Cells are matched by instance name, with the DEF's escapes taken out. 4597 synthesis cells keep their names in the layout, 2063 of them flip-flops replaced in place by their scan twins and 1762 others resized. These count as neither added nor removed.

Cells added after synthesis
---------------------------

=================================  =====
class                              cells
=================================  =====
spare cells                          477
clock tree buffers and inverters     497
clock gates                            0
scan (lockup latches, stitching)       0
repair buffers                      4231
logic remapped in the layout flow      0
hold and delay cells                  87
tie cells                             50
antenna cells                          0
other                                 28
added in all                        5370
=================================  =====

Other holds ``_02_`` (11), ``_0464_`` (1), ``_0465_`` (1), ``_0466_`` (1), ``_03_`` (1), ``_04_`` (1), ``_285_`` (1), ``_286_`` (1), ``_1372_`` (1), ``_1373_`` (1), ``_1374_`` (1), ``_1375_`` (1), ``_1376_`` (1), ``_1377_`` (1), ``_1378_`` (1), ``_1379_`` (1), ``_1380_`` (1), ``_1381_`` (1).

Synthesis cells not in the layout
---------------------------------

=====================  =====
class                  cells
=====================  =====
logic                    179
buffers and inverters    111
removed in all           290
=====================  =====

placed_cells - synth_cells = 9967 - 4887 = 5080, and added - removed = 5370 - 290 = 5080.
