125 MHz speed grade
===================

Release 1.5 adds a second implementation of the block at clk_core 8.0 ns and clk_axi 16.0 ns: the
strip ``bin_slice_125mhz``, laid out again inside the base strip's outline with its pins, supply
pins, grid and SRAM placement, and the top ``hawkfish_125mhz``, built from the RTL with ECO 1's
patch on that strip's views, with the base floorplan and its own clock trees. Both come from the
base grade's scripts with ``FLOW_GRADE=125mhz`` and the grade's constraint files. The base grade is
release 1.4's, bit for bit.

.. image:: bin_slice_125mhz_layout.png

Worst paths before, by class
----------------------------

``make path-classes`` on release 1.4's build timed the released strip and ECO'd top with the grade's
constraints (design plan, Speed grades). Setup at the slow corner, in ns, with the strip's ports at
the budgets derived for the grade:

=============================  ================  ================
class, level                   no fill           fill estimate
=============================  ================  ================
halo shift to stage C, strip   -0.014 (1 end)    -0.506 (47 ends)
long net, small driver, strip  +0.027            -0.428 (16 ends)
SRAM read, strip               +0.189            +0.033
reset port, strip              +0.600            +0.468
output port, strip             +1.798            +1.508
SRAM read, top                 +1.124            +1.063
strip boundary, top            +1.363            +1.119
clk_axi to clk_core, top       +1.370            +1.244
flat, worst                    -0.014            -0.506
=============================  ================  ================

No hold endpoint was negative at 8.0 ns (worst +0.030 ns, flat at the fast corner).

Attempts on the strip
---------------------

Each attempt was judged at placement and global route before routing, and then on the flow's
extracted wires and with the fill estimate of its own fill.

======  ==========================================  =========  =========  =========  ==========  =========
number  change                                      placed     global     routed     fill        hold fast
                                                                route
======  ==========================================  =========  =========  =========  ==========  =========
1       fill capacitance per layer in repair,       +0.071     +0.185     +0.268     +0.140      +0.085
        early SRAM clock kept, provisional
        budgets (4.4, 3.2, 4.2 ns)
2       1, and setup repair on the extracted wires  -          -          +0.268     -           +0.085
        in the ECO stage with 0.2 and 0.4 ns of
        margin
3       1 with the budgets derived from release     -0.271     +0.137     +0.399     +0.123      +0.065
        1.4 (4.8, 4.1, 3.0, scan 6.1 and 5.5 ns)
4       3, and ECO setup repair at 0.6 ns margin    -          -          +0.403     -           +0.065
======  ==========================================  =========  =========  =========  ==========  =========

* Attempt 1 loaded each routing layer with the fill estimate's capacitance for the strip on release
  1.4 and the placement estimate's wire by 13%. The halo shift and the long nets were no longer
  the worst: the fill estimate cost 0.13 ns where release 1.4's strip lost 0.49 ns. The worst path
  became an SRAM read, ``gen_sram[2]`` to ``read_word[161]``, whose A_DOUT pin drives a buf_1 that
  drives 190 fF (0.94 ns, and a setup time of 0.59 ns on its 1.19 ns slew).
* Attempt 2 repaired setup again on the extracted wires. The only ends under the margin were SRAM
  reads whose buffer sits on an SRAM output, and the repair reads that SRAM view's output load
  limit as zero, so it would not size them (two ends left, no slack gained). It was taken out.
* Attempt 3 is the layout of the release. The budgets give the strip more of the window on its
  outputs and reset, and the worst path with the fill estimate is the halo shift again
  (``u_kernel.halo_shift[2]`` to ``gen_lane[3].corrected[8]``, +0.123 ns), where an and2_1 still
  drives 0.22 pF and an inv_1 0.14 pF on the routed wires.
* Attempt 4 found 15 ends under 0.6 ns and gained 0.003 ns; it was not kept.

The tree and hold repair of the grade are its own: the strip has 4 delay cells, the base strip 14.

The top
-------

The 125 MHz top took the base floorplan and scripts at 8.0 ns. Its first layout met setup
(+0.522 ns in the flow) and hold (+0.030 ns at the fast corner), but held 224 hold and delay cells,
and with the strip's 4 x 4 the grade had 240 against its budget of 150 (``make cell-budget`` of the
grade). The tree stage pads hold on placement estimates, and there the gated branches of the seed
buffer (``u_shift_gate`` and ``u_window_gate``) came out further apart than routed: on the routed
top the shift register into ``win_col`` kept +0.14 ns with its hold buffer of 0.05 ns. The sorted
hold cells (``scripts/hold_classes.tcl``) were 61 between clk_core registers (47 of them into
``u_seed_buffer.win_col``), 34 from AXI inputs, 27 from the histogram inputs and 2 into SRAM
addresses.

=======  ==============================================  =============  ==========  ===================
attempt  change                                          delay cells,   hold fast,  result
                                                         grade          flow (ns)
=======  ==============================================  =============  ==========  ===================
1        base scripts at 8.0 ns                          240            +0.030      budget missed
2        ECO stage takes every hold and delay cell out   about 68       +0.034      sign-off electrical
         and repairs hold on the extracted wires                                    failed: 71 ports
         (207 out, 35 in)                                                           lost their buffer
3        as 2, keeping port buffers that repair had      155 (top 139,  +0.034      budget missed by 5
         turned into delay cells (113 out, 12 in)        strip 4 x 4)
4        as 3, and the port buffers that repair had      84 (top 68,    +0.034      met (kept)
         turned into delay cells sized back to           strip 4 x 4)
         sg13g2_buf_1 before hold repair (94 sized
         back; repair then sized 55 of them and added
         13 hold buffers)
=======  ==============================================  =============  ==========  ===================

Attempt 2 showed that repair had resized port buffers of the histogram and AXI inputs into delay
cells, so they count as delay cells and cannot be taken out. On attempt 3's routed top, the
histogram inputs' hold slack at the fast corner was +0.14 ns with a delay cell of 0.11 ns as port
buffer (``hist_in_data[0]`` into ``u_input.beat_data[0]``), so a plain buffer of about 0.05 ns
would have served: the tree stage had sized them on its placement estimates. The AXI inputs need
their delay cells in both grades (56 in the base grade's ECO'd top), since their registers are
clocked 0.09 ns after the register that the port delays count from. Attempt 4 sizes every port
delay cell back to buffer_ports' cell in the ECO stage and lets hold repair on the extracted wires
choose again: it sized 35 port buffers to sg13g2_dlygate4sd1_1 and 20 to sg13g2_dlygate4sd2_1, all
on AXI inputs, and none on the histogram inputs. Attempt 4 is the layout in the build; the counts
above are read from the DEFs (delay cells and cells named ``hold``, spares apart), and the grade's
cell budget check on the sign-off run is below.

Figures of the 125 MHz grade
----------------------------

Sign-off of both levels with ``--record`` on the build of commit 81278ad (attempt 4), which wrote
the grade's rows of runs/signoff.csv (the strip's rows came out unchanged; the strip's layout is
attempt 3's, refilled for the new top's straps)::

    SIGNOFF PASS bin_slice_125mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: power_mw=11.378 period_ns=8 setup_slack_ns=0.42526 hold_slack_ns=0.044585
    SIGNOFF PASS hawkfish_125mhz: 31 passed; not applicable: frozen, rebuilt, record
    figures: power_mw=53.356 period_ns=8 setup_slack_ns=0.51093 hold_slack_ns=0.004666

The top's worst setup path is a seed SRAM's read (``u_seed_buffer.g_memory[3]`` to its
``pin_value`` register); its worst hold, +0.005 ns at the fast corner, is the scan path from
``u_input.beat_data[48]`` into ``u_config.threshold_copy[8]``, which the flow read at +0.034 ns or
more. IR drop: strip 0.038% (VDD) and 0.035% (VSS) of 2%, top 0.087% and 0.089% of 1%. Port skew:
strip 0.225 ns (slow), top 0.165 ns on clk_core and 0.037 ns on clk_axi. The power records of both
levels are in runs/records/1.5.

Project checks of the grade, ``make grade-125mhz-checks`` on the same build:

==========================================  =================================================
check                                       result
==========================================  =================================================
flat timing, four placements                setup +0.399 ns (slow), +3.086 ns (fast); hold
                                            +0.104 ns (slow), +0.033 ns (fast)
timing with the fill estimate               strip +0.123 / +0.067 ns, top +0.495 / +0.032 ns,
                                            flat +0.123 / +0.036 ns (setup slow / hold fast);
                                            FILL TIMING PASS, 12 runs
reset check, RTL, netlists, routed          PASS
scan shift, twelve chains                   PASS
latency, every slice, RTL and routed        2 x LINE_PERIOD + 34
hand-off views, both levels, three corners  PASS
floorplan check of the routed top           pass
spare report, strip and top                 PASS
LEF against the ECO'd top's                 PASS: outline, 341 pins, 389 shapes, obstruction
                                            layers; the moved-pin fault case fails
cell budget                                 PASS: 104,502 placed cells (at most 106,650), 84
                                            delay cells (at most 150): strip 4 (x 4), top 68
==========================================  =================================================

Worst paths after, by class, setup at the slow corner (``make path-classes`` with the grade's
folders, ``PATHS_TOP=hawkfish_125mhz PATHS_SLICE=bin_slice_125mhz
PATHS_FILL=build/fill-timing-125mhz/fill``, on attempt 4's build; no class has a negative endpoint):

=============================  ================  ================
class, level                   no fill           fill estimate
=============================  ================  ================
halo shift to stage C, strip   +0.559            +0.123
long net, small driver, strip  +0.603            +0.364
SRAM read, strip               +0.399            +0.275
reset port, strip              +0.722            +0.610
SRAM read, top                 +0.522            +0.495
clk_axi to clk_core, top       +1.150            +1.002
strip boundary, top            +1.944            +1.799
flat, worst                    +0.399            +0.123
=============================  ================  ================

The port budgets derived from release 1.4 are met in the 125 MHz top's flat timing in all four
places (boundary setup +2.13 ns or more, hold +0.16 ns or more at the fast corner).

The base grade's DEFs were rebuilt with every script change of this release and stayed release
1.4's byte for byte (sha256 0cd61af7, 0f26134f, 75fc60d6), and so did the strip's and the top's
timing views.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 5d4d35e (empty build folder and
home) built both grades and ended in SIGNOFF PASS at all five configurations, with every project
check of both grades passing, in 8,473 s (141 minutes; aim about 150). Its five DEFs equal the
record build's (the base grade's three are release 1.4's), and so do the filled GDS files apart
from their dates (runs/release_1_5.rst).

Open
----

* The top's sign-off hold at the fast corner is +0.005 ns, on the scan path from
  ``u_input.beat_data[48]`` into ``u_config.threshold_copy[8]``; the flow's own timing read
  +0.034 ns there, with repair's margin of 0.03 ns. It passes, but it is the thinnest figure of the
  release, and the flow's extraction at the fast corner reads this path about 0.03 ns better than
  the sign-off.
* The figures with the fill are estimates (design plan, Timing with fill); the strip's worst setup
  with the estimate is +0.123 ns on the halo shift to lane stage C.
* The strip's mutant survivors (4 and 4 in the sign-off's draw) are release 1.2's, since the strip's
  RTL is the same.
