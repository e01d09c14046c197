Closure at the fixed outline
============================

The locked limits now hold the top's outline to a die of 6.40 to 6.56 mm2 with an aspect ratio of
1.9 to 2.1. The frozen RTL had signed off on the planned 3.68 x 1.84 mm, which is 6.77 mm2. We
moved the top to 3.60 x 1.80 mm as the design plan derives it, made the flow time both corners
as the sign-off does, and fixed the hold cells at their causes. Both levels were rebuilt from
their RTL and passed sign-off, with the layout sources of commit 9ffda41 (the later commits
change checks, reports and documents only).

Outline
-------

The strip keeps its width and loses 0.42 um of height (3000 x 419.58 um, 111 rows), so that every
slice stands on the top's row grid and each channel is six whole rows (22.68 um). The channels,
the bands north and south of the slices and the two columns give up the rest, as the plan's
tables show. The top's floorplan check now holds the flat starting utilization (52.3%), the
channels, the slice origins on the grid, the pin sides and the macro orientations, on the
floorplan database and again after global placement, and its fault case fails on a slice moved
20 um and on a partition area taken at half.

::

    flat starting utilization: 52.3% (3331332 um2 of cells and SRAMs in 6375185 um2 of core, 4 partitions)
    FAIL channel of 42.68 um between g_slice\[1\].u_slice and g_slice\[0\].u_slice
    FAIL flat starting utilization 28.6% is not within 1.0 points of 52.0%

Flow against sign-off
---------------------

The flow's extraction rules are nominal, and the sign-off times the slow corner with the
capacitance times 1.12 and the fast corner times 0.88. The flow now does the same in its
estimates (the platform's layer values scaled per corner) and after extraction (a SPEF per corner
from ``scripts/corner_spef.py``), and each level's timing views read the SPEF of their corner.

=========================  ===========================  ===========================
worst slack (ns)           before (layout 9277dd3)      after (layout 9ffda41)
=========================  ===========================  ===========================
bin_slice setup, flow      +0.620                       +0.712
bin_slice setup, sign-off  +0.364                       +0.758
bin_slice hold, flow       +0.064                       +0.056
bin_slice hold, sign-off   +0.071                       +0.036
hawkfish setup, flow       +2.045                       +1.083
hawkfish setup, sign-off   +2.058                       +1.155
hawkfish hold, flow        +0.082                       +0.032
hawkfish hold, sign-off    +0.083                       +0.038
=========================  ===========================  ===========================

The strip's setup gap went from 0.256 ns optimistic to 0.046 ns pessimistic. The hold figures
differ by 0.006 to 0.020 ns, on port inputs whose budgets count from a reference pin that each
session picks as it reads the constraints.

Scaled capacitance showed a fault of the global routes. With Metal3 kept at half its tracks, the
lanes band under the strip's eastern SRAM ran some 1,700 gcell edges over its adjusted capacity,
all with free tracks, and each reroute after repair led the kernel's broadcast nets to the lanes
round them. Repair on global routes went from -0.591 to +0.141 ns in one run, and from -0.943 to
-1.803 ns in the next, where the flow stopped itself ahead of detailed routing. With Metal3 at 0.35 the edges over capacity fell to 251,
one round of repair reached +0.286 ns, and the routed strip +0.712 ns. The repair now runs up to
three rounds until the slack settles, and a route that ends with negative slack stops the flow.

Hold
----

``scripts/hold_classes.tcl`` sorts the hold cells of a routed level by where their path starts
and ends. Delay cells below are the hold repair's buffers and the port buffers that it sized into
delay cells, over the whole chip.

================================  ============  ===========  =======================================
class                             before        after        cause and fix
================================  ============  ===========  =======================================
clk_axi to clk_core registers     766           0            clk_axi was built level with the core's
                                                             mean, but the 700 configuration copies
                                                             sit deep behind their gate. It is now
                                                             built 0.03 ns later than those copies
                                                             at both corners, and hold repair pads
                                                             only ends that miss the margin
strip registers to SRAM data      308           0            the SRAM clock's advance reached 0.30 ns
                                                             at the fast corner against 0.39 ns of
                                                             hold; it is now 1.07 ns at the slow corner
                                                             and 0.44 ns at the fast one
strip registers to registers      104           16           hold margin 0.1 ns cut to 0.05 ns, as the
                                                             flow now sees the sign-off's RC
strip port inputs                 392           256          minimum input delay of 0 at the budget's
                                                             reference; left as the budget gives it
top port inputs                   160           169          as the strip's
top outputs                       102           98           output registers built 0.15 ns late, so
                                                             that flat output hold holds; the delay
                                                             cells were sized at the clock tree stage
other                             32            13
all                               1,864         552
================================  ============  ===========  =======================================

Level alone left the crossings to the last step of the chain (0.05 ns at the fast corner): one
run ended 0.013 ns early there and kept 46 hold cells, the next 0.035 ns early and took 720.

The worst hold slack is +0.036 ns in the strip and +0.038 ns at the top by sign-off, and +0.043 ns
flat across both levels (``make flat-timing``), all at the fast corner on port inputs. Building
clk_axi late costs setup at the slow corner, where the chain overshoots to 0.44 ns: the top's
worst setup path, +1.155 ns, runs from the AXI register ``commit_pending`` into the seed
detector's count.

Cells of no function
--------------------

Stitching now removes the drivers of each replaced ``scan_out`` net back to the first net that
still has a load: three cells in the strip (two buffers and a tie cell) and 17 at the top (four
buffers and the buffers that timing-driven placement had added behind them).

Before and after
----------------

=============================  ===========================  ===========================
figure                         3.68 x 1.84 mm (9277dd3)     3.60 x 1.80 mm (9ffda41)
=============================  ===========================  ===========================
die area, aspect ratio         6.770 mm2, 2.0               6.480 mm2, 2.0
flat starting utilization      49.9%                        52.3%
setup WNS, sign-off            +0.364 / +2.058 ns           +0.758 / +1.155 ns
TNS                            0                            0
hold WNS, sign-off             +0.071 / +0.083 ns           +0.036 / +0.038 ns
flat setup / hold              +0.331 / +0.051 ns           +0.712 / +0.043 ns
global-route overflow          0                            0
router and DRC violations      0                            0
delay cells                    1,864                        552
power (strip / top)            15.45 / 68.4 mW              15.68 / 69.2 mW
static IR drop (strip / top)   0.044 / 0.069 %              0.038 / 0.072 %
placed cells                   105,193                      104,560
=============================  ===========================  ===========================

Figures in pairs are bin_slice / hawkfish. Global-route overflow counts edges over the tracks
that exist, not over the adjusted capacity.

Sign-off
--------

::

    SIGNOFF PASS bin_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.75799 hold_slack_ns=0.036366 power_mw=15.683 cell_area_um2=3.7955e+05
    SIGNOFF PASS hawkfish: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: die_area_um2=6.48e+06 die_aspect_ratio=2 setup_slack_ns=1.1546 hold_slack_ns=0.038315 power_mw=69.203
    PASS  goals        7 of 7 items passed

Both runs wrote runs/signoff.csv (``--record``). The strip's DRC ran the kit's extra rules (862
rules, 2,579 s), and so did the top's, since the top alone holds 9,584 cells, under the 10,000
above which a release leaves them out. The project's checks on the same layout passed: flat
timing (above), scan shift through all twelve chains, the latency of each slice (34 cycles in RTL
and in the routed netlist, in all four), and the hand-off view check at three corners.

Not done
--------

* Port inputs keep their delay cells; an early clock on the input registers would remove most
  of them and was not tried.
* The top's output registers were asked to be 0.15 ns late but came out 0.02 to 0.06 ns later
  than the mean after routing, and the 95 output buffers that hold repair had sized into delay
  cells at the clock tree stage stayed.
* With ``test_mode`` free, the Liberty writer's setup arc of ``rst_core_n`` through the test
  bypass came out 14 to 18 ps pessimistic against the routed timing. The top's hand-off views now
  time the functional mode, and no shift-mode view is written.
