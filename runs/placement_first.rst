First placement of both levels
==============================

The strip and the top were taken from the first full RTL through synthesis, floorplan, power grid,
scan swap, global placement with scan stitching, and detailed placement, at 8.68 ns with the
slow corner (1.08 V, 125 C) and ideal clocks. Both levels place legally, and both meet setup
on placement estimates. On eight threads the whole run, both levels and the strip's views, took 31 s.

================================ ============== ==============
Figure                           bin_slice      hawkfish
================================ ============== ==============
cells after synthesis            11,442         4,958
registers                        2,376          2,164
cells after placement            13,835         9,078
cell area after placement (um2)  256,110        213,377
buffers after placement          1,385          4,134
SRAMs / strips                   3 / 0          4 / 4
scan chains stitched             2              4 (8 to 11)
utilization, core outside macros 34.3 %         16.1 %
setup WNS, slow corner (ns)      +0.552         +1.164
setup TNS, slow corner (ns)      0.000          0.000
================================ ============== ==============

The lanes, window and kernel are held in the region ``lanes`` (the east end and the band under
the eastern SRAM, 418,185 um2), which the cells fill to 34.6 %. The worst path of the strip is the
read of the eastern SRAM into its read register (``A_DOUT`` to ``read_word[191]``), which the early
SRAM clock will have to pay for. The worst path of the top is the functional timing of
``scan_out[1]`` from slice 0, against the 3.0 ns output budget that the func mode gives the chain ports.

Timing-driven global placement and setup repair of the top added 3,692 buffers (``rebuffer*``),
most of them on the fan-out from the west column to the four strips. These are the repeaters of
the bus plan, which lists them per bus. At global placement the reset from the core synchronizer
to the east column's output registers still missed recovery by 6.8 ns, since it crossed the die
unbuffered; the repairs of the placement stage mended it.

Bring-up
--------

During bring-up on an earlier RTL snapshot, the strip lost 2.1 ns after detailed placement:

::

    Startpoint: gen_lane[0].u_lane.sum_12[0]$_DFF_P_
         1    0.13    1.65    1.39    9.93 ^ gen_lane[0].u_lane._5470_/X (sg13g2_xor2_1)
                                     -2.18   slack (VIOLATED)

The scan swap replaced each flip-flop by a new instance, which left the ``lanes`` group, so the
placer moved the lane registers away from their logic. The swap now carries the group over.
Setup repair was then added ahead of the last legalisation.

========================================== ============ ============
Strip, slow corner                         WNS (ns)     TNS (ns)
========================================== ============ ============
swap loses the group                       -2.179       -41.8
group kept, no setup repair                -2.091       -28.8
group kept, setup repair after placement   +0.326       0.000
========================================== ============ ============

Not run
-------

Clock trees, hold (the fast corner is not loaded before the tree), routing, extraction, the
power grid's drop and the sign-off's timing. The top is timed with the strip's views from its
placed database, so its figures are estimates.
