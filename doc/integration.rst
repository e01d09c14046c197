Integration notes
=================

These notes are for the chip team that places Hawkfish-FLS. The block is one hard macro
``hawkfish`` of 3600 x 1800 um that contains four placements of the partition ``bin_slice``. Its
ports, registers and reset behaviour are in the interface specification, and its floorplan and
clocking in the design plan.

The block comes in two speed grades with the same outline, pins and function: the base grade at
115.2 MHz and the 125 MHz grade. Each is a mask set of its own, and the chip takes one of them in
the same place.

Hand-off views
--------------

The top to integrate is ``build/hawkfish``, laid out from the RTL with the patches of the design
plan (Functional changes): ECO 1's commit handshake under a core reset, the clocked resets, and
writes and copies taken whole at a reset's fall (interface specification, Commit and Resets). Its
outline, pin names, pin shapes and layers are those of release 1.2's top and of the ECO'd top of
releases 1.3 to 1.5, so a floorplan made for them stands; its cells and wires are new.
``make handoff`` builds both levels from a checkout and gathers the strip's set in
``build/handoff/bin_slice`` and the top's in ``build/handoff/hawkfish``. Each folder has a
``MANIFEST`` with the commit that built it and a checksum of every file. Nothing here is committed.

The 125 MHz grade's set comes from ``make handoff-125mhz``, in ``build/handoff/bin_slice_125mhz``
and ``build/handoff/hawkfish_125mhz``, with the same file names. Its top is built from the same
patched sources. Its abstract has the outline, pin names, layers and shapes of the base top's
(``make lef-compare-125mhz``), and its views and constraints are those of 8.0 ns. The two sets must
not be mixed: each top holds its own strip.

================  ==========================================  =============================================
view              file                                        notes
================  ==========================================  =============================================
GDS               ``LEVEL.gds``                               routed layout with the kit's cells and SRAMs,
                                                              its fill and, at the top, the strip's
                                                              filled GDS
abstract          ``LEVEL.lef``                               outline, pins, and obstructions on every
                                                              layer that the level uses
timing            ``LEVEL_slow.lib``, ``_typ``, ``_fast``     one corner a session, from the extracted
                                                              wires of that corner, functional mode
netlist           ``LEVEL.v``                                 routed netlist; the strip is a black box in
                                                              the top's
parasitics        ``LEVEL_slow.spef``, ``_typ``, ``_fast``    max RC (capacitance x1.12), nominal, min RC
                                                              (x0.88)
constraints       ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``     each mode as timed on the routed level, with
                                                              the reference pins of the port budgets
budgets           ``LEVEL_budgets.sdc``                       the port budgets as written for the flow
================  ==========================================  =============================================

The timing views are written without a driving cell on the clock port, so that the chip's own
clock tree and drivers time the block. ``make handoff-check`` compares every port arc of each
Liberty view with static timing of the routed level at the same corner (within 5% or 10 ps) and
each abstract with the routed DEF.

Clocks
------

* ``clk_core`` enters on the west edge at 115.2 MHz (8.68 ns), or 125 MHz (8.0 ns) in the 125 MHz
  grade. ``clk_axi`` enters on the south edge and must be ``clk_core`` divided by two outside the
  block, with 50% duty and rising edges aligned at the block's pins.
  The block times the two clocks together, with no exception between them.
* The clock ports may be skewed within the hold slack of the crossings, which ``make flat-timing``
  prints for the top that is handed off (both levels flat, extracted wires, layouts of commit
  3769200). Skew at the pins moves every register of a clock by the same time, and setup across
  the crossings has over 1.5 ns to spare at both corners in both grades.

  ============  ======  ==============================  ==============================  =====================================
  grade         corner  hold, clk_axi to clk_core       hold, clk_core to clk_axi       ``clk_axi`` against ``clk_core``
                        registers (ns)                  registers (ns)                  at the pins
  ============  ======  ==============================  ==============================  =====================================
  base          slow    0.605                           0.301                           up to 0.30 ns later or 0.60 ns earlier
  base          fast    0.217                           0.086                           up to 0.08 ns later or 0.21 ns earlier
  125 MHz       slow    0.410                           0.515                           up to 0.51 ns later or 0.41 ns earlier
  125 MHz       fast    0.148                           0.166                           up to 0.16 ns later or 0.14 ns earlier
  ============  ======  ==============================  ==============================  =====================================

  Hold is required at both corners, so the window is the fast corner's: in the base grade
  ``clk_axi`` may arrive up to 0.08 ns later or 0.21 ns earlier than ``clk_core``, in the 125 MHz
  grade up to 0.16 ns later or 0.14 ns earlier.
* Port budgets count from the mean clock arrival at the block's registers. By the sign-off of the
  tops handed off (layouts of commit 3769200), the trees' mean insertion delays to the registers
  are, at the slow and the fast corner:

  ============  ====================  ====================
  grade         ``clk_core``          ``clk_axi``
  ============  ====================  ====================
  base          2.338 / 1.012 ns      2.697 / 1.134 ns
  125 MHz       2.461 / 1.054 ns      2.654 / 1.119 ns
  ============  ====================  ====================

* In shift mode both clocks run at 25 MHz in both grades.

Resets
------

* ``rst_core_n`` and ``rst_axi_n`` may be asserted at any time and are released
  inside the block through two-flop synchronizers. The registers that the other domain reads take
  each reset through two more flip-flops of its clock, two edges after the first edge that samples
  it low. The chip must hold each low for at least two edges of its clock. A register file write,
  a start of frame with its copy, and the core's status events are decided from registers that
  change only at clock edges, so a fall at any time takes each of them whole or not at all, and
  sets no status bit that the state before it does not give. A reset of one domain alone has
  the outcome that the interface specification gives (Resets).
* The reset ports have no hold check and must reach the synchronizers and the clocked copies'
  first flip-flops within one core period
  (8.68 ns, or 8.0 ns in the 125 MHz grade).

Scan
----

``scan_en`` and ``test_mode`` must be tied low in functional mode and held high in shift mode.
Twelve chains run from ``scan_in[11:0]`` to ``scan_out[11:0]``. Their lengths below are traced in
the routed netlists and were shifted through in simulation (``make scan-check``).

=======  ===========================  ========================  =========  ==========================
chain    contents                     flip-flops, base / 125    clock      ports on the south edge
=======  ===========================  ========================  =========  ==========================
0 to 7   two in each slice            1,429 each                clk_core   in west, out east
8, 9     top, core domain, west       588, 589 / 588, 589       clk_core   in and out west
10       top, channels and east       102 / 102                 clk_core   in and out east
11       top, AXI domain              814 / 814                 clk_axi    in and out west
=======  ===========================  ========================  =========  ==========================

The spare flip-flops (46 in each slice and 53 at the top) are on no chain: they were placed after
the chains were stitched, and their scan enable is tied low.

Power
-----

The block has one supply, VDD and VSS at 1.2 V nominal. Its pins are the horizontal TopMetal2
straps, 5 um wide in pairs, which run over the whole die at a sixth of the slice pitch, and the
chip grid must connect to them. The static IR drop limit is 3% per rail in all: 2.0% inside each
slice and 1.0% in the top's grid. With ideal supplies at each level's pins the sign-off measured
0.046% inside a slice and 0.061% in the top's grid (worst rail, base grade, release 1.8), 0.11% in
all, and 0.038% and 0.056% in the 125 MHz grade, 0.09% in all, so the chip's grid above TopMetal2
may take up to 2.89% of the 3% per rail.

The block draws 48.9 mW on the bench's workload at the typical corner (each slice 10.42 mW), by
the sign-off's power check of release 1.8 (53.4 mW in the 125 MHz grade). At the specified
operating point (192 of 200 line periods active, 2,048 of 2,400 cycles busy) the power records of
release 1.2 estimated 63.1 mW, with the free clock's share held constant and the rest scaled by
the busy fraction. Most of the rise from
release 1.1 (58.4 mW) is the clock of the spare flip-flops and its branches, which run in every
cycle.

Fill
----

The block is filled. Both hand-off GDS files (``bin_slice.gds`` and ``hawkfish.gds`` in
``build/handoff``) are the filled ones, with floating tiles on the kit's filler datatype (22) on
Activ and Metal1 to TopMetal2, and the kit's density rules pass on each of them in the sign-off
(runs/fill.rst). The chip's fill must keep out of the block's outline. Inside it, the block's own
tiles stand at least 1.0 um from the outline on Metal1 to Metal5, 3.0 um on TopMetal1 and
TopMetal2 and 1.1 um on Activ, so that chip fill outside the outline at the kit's spaces keeps its
distance. The timing views and SPEF do not include the fill; the fill's effect on timing was
estimated and kept positive at every corner (design plan, Timing with fill).

For the chip's density windows that straddle the outline, the density of each layer (drawn shapes
and fill) in a band 400 um wide inside each edge of the base top is (``scripts/edge_density.py``
on ``build/hawkfish/filled.gds``, layouts of commit 3769200):

==========  =======  =======  =======  =======
layer       south    north    west     east
==========  =======  =======  =======  =======
Activ       38.55%   39.16%   36.15%   35.11%
GatPoly     21.01%   19.84%   23.97%   24.38%
Metal1      37.84%   38.66%   38.40%   37.19%
Metal2      39.14%   41.02%   43.08%   43.64%
Metal3      37.91%   40.02%   42.79%   42.93%
Metal4      37.33%   39.33%   34.56%   39.25%
Metal5      38.64%   41.16%   38.45%   42.28%
TopMetal1   26.39%   26.10%   26.38%   26.64%
TopMetal2   45.11%   45.82%   42.15%   43.92%
==========  =======  =======  =======  =======

Spare cells and late changes
----------------------------

Both levels carry clusters of spare cells (a NAND2, NOR2, inverter, buffer, MUX2, AND-OR and scan
flip-flop with two tie cells, named ``spare_<region>_<n>_<kind>``) within 100 um of every logic
cell, for fixes in metal alone. ``make spare-report`` lists them; none is in use. A round of the
ECO stage on a released database, timed with the sign-off's parasitics, is ``make eco-round-bin_slice
ECO_PARASITICS=DIR`` (or ``eco-round-hawkfish``), where DIR holds the sign-off's ``slow_*``,
``typ_*`` and ``fast_*.spef``.

Port budgets
------------

Input delays count from the outside launch to the port, output delays from the port to the
outside capture, both from the mean register clock arrival of the port's clock. Every minimum
delay is 0. The top's port delays are the same in ns in both grades. The strip's budgets differ,
since the 125 MHz grade's strip has a window of 7.74 ns.

======================================  ==========  ========  ========  ==============
ports                                   clock       input     output    125 MHz grade
======================================  ==========  ========  ========  ==============
``hist_in_*``                           clk_core    3.5 ns              the same
``hist_out_*``                          clk_core              4.3 ns    the same
``s_axi_*``, ``irq``                    clk_axi     9.5 ns    9.5 ns    the same
``scan_in``, ``scan_out`` 0 to 10       clk_core    3.5 ns    3.0 ns    the same
``scan_in[11]``, ``scan_out[11]``       clk_axi     9.5 ns    9.5 ns    the same
``bin_slice`` data inputs               clk         4.8 ns              4.8 ns
``bin_slice`` ``rst_n``                 clk         3.5 ns              4.1 ns
``bin_slice`` outputs                   clk                   4.6 ns    3.0 ns
``bin_slice`` ``scan_in`` in func       clk         4.8 ns              6.1 ns
``bin_slice`` ``scan_out`` in func      clk                   4.6 ns    5.5 ns
======================================  ==========  ========  ========  ==============
