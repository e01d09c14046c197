Clocked resets
==============

Release 1.6 mends the reset of one domain that falls close to a clock edge. The registers that the
other domain reads took their domain's reset synchronously, but from the synchronizer's output,
which falls at once when the reset input falls. The fall reached them through their data and
clock-gate enables at any time in the cycle, bound only by the 8.68 ns limit from the reset
ports, so two of them could take it at different edges:

* An AXI reset that clears ``clear_toggle`` at edge E and ``clear_mask`` at E + 2 lets the core see
  a toggle with the old mask at the next ``clk_core`` edge and clear a status bit that the AXI
  reset must not touch (STATUS 0x200 read for 0x204).
* An AXI reset that clears some table bytes at E while ``commit_pending`` keeps 1 until E + 2 lets a
  start of frame at that moment copy a mix of reset and programmed tables and report COMMIT_DONE.
* A core reset does the same to the status bits that the register file reads.

.. image:: hawkfish_layout.png

Change
------

``eco/rtl_reset.patch``, applied after ECO 1's patch by ``make sources``: each ``hf_reset_sync``
also gives ``rst_clocked_n``, the reset input through two flip-flops of its clock without a clear,
bypassed in test mode as the synchronizer is. ``hf_regs`` takes it (port ``rst_n``) for the table
registers, through their data and clock-gate enables, and for ``commit_pending``, ``clear_mask``
and ``clear_toggle``; ``hf_config`` for ``status_flags``, ``status_defaults`` and
``status_busy``. Readies, valids, ``IRQ_ENABLE``, ``irq``, the core's table copies, the
configuration bus and the stream keep the asynchronous reset (port ``arst_n``) and fall at once.
With edge a the first edge after the fall, the clocked registers take the reset at a + 2 (a + 3
if the fall comes within the first flip-flop's setup time of edge a), all at that one edge, and
leave it at the same edge as the rest of the domain. The interface specification (Resets, Commit,
Where requests meet), the design plan (Clocks, resets and modes; Functional changes) and review
case S4 state the edges.

The crossings list the clocked copies beside the synchronizers. The reset ports get an input delay
on their own clock, so that the paths into the clocked copies' first flip-flops end in a timed
check under the ports' 8.68 ns limit (the layout tool's constraint check had named
``u_axi_reset.clocked[0]/D`` an unconstrained endpoint). The scan stitcher keeps those first
flip-flops off the ends of the chains, as it keeps the synchronizers' first stages.

Bench
-----

``eco/bench_reset.patch`` moves the model's reset of the status bits and of the register file to
edge a + 2 and ``IRQ_ENABLE`` and ``irq`` to the fall, with the STATUS reads of runs ``resets``
and ``commit_reset`` by the new rule. New run ``reset_edge`` (26,860 edges):

* DROPPED set, cleared by a STATUS write and set again, then an AXI reset 1 ns before a
  ``clk_axi`` edge: STATUS must read 0x204 after it;
* three commits met by an AXI reset 1 ns before ``clk_axi`` edge a, with the start of frame at
  ``clk_core`` edges a, a + 3 and a + 4 counted from it (a + 4 is ``clk_axi`` edge a + 2): the copies
  at a + 1 and a + 4 take the new tables, the one at a + 5 is not made, checked on STATUS,
  SAT_THRESHOLD, ``irq`` and the next frame's output;
* a core reset with STATUS read at a + 2 (the values from before) and a + 8 (reset values).

A bench that stays at the ports cannot show a fall that reaches two registers at different edges,
and the sign-off's design check refuses a bench that reaches inside the design. So
``tb/hawkfish_reset_edge_tb.sv`` runs the bench with an emulation of it for ``make reset-edge``:
where the register file's synchronous reset falls between ``clk_axi`` edges, ``clear_mask`` (first
case) or ``commit_pending`` (the copies) keeps its value over one more edge, and both synchronous
resets must change only in the time step of an edge of their own clock.

On the patched sources the sign-off's bench passes all ten runs at both tops (14 of 14 items;
16.3 s of simulation in all, ``reset_edge`` 0.8 s, in the first trial on the 125 MHz design). The
sign-off's fault case of each top, ``tests/faults/reset_unclocked.patch`` (a clocked reset that
falls with the asynchronous one), makes run ``reset_edge`` fail, and the faults check passed.
``make reset-edge`` passes; ``make reset-edge-fault`` fails as it must::

    ERROR t=785000 edge 90: u_regs.rst_n changed to 0 between clk_axi edges
    ERROR t=931000 edge 107: s_axi_rdata 00000200, expected 00000204 (mask 00000000, read of 004)
    ...
    ERROR t=232691000 edge 26808: u_config.rst_n changed to 0 between clk_core edges
    BENCH FAIL

Before the change the emulation is what shows the stale clear: with it switched off, the first case
passes on the old sources, which still fail the run on the copies and the STATUS read at a + 2.
The bench run ``commit_reset`` of ECO 1 no longer fails on sources without ECO 1's change to
``hf_config``: the old acknowledge now clears two edges after a core reset acts, after the register
side has sampled it. That fault case was dropped, and ECO 1's change stays in the sources.

Layout
------

The change needs four flip-flops and a net of its own to 117 clock-gate enables, every table
byte's data and the status registers, so both tops were laid out again from the patched sources
on their grades' strips (``make``; the strips' DEFs stay sha256 0cd61af7 and d8ebd5eb).

Flow figures of each top (setup at the slow corner, hold at slow / fast, in ns):

======  ===========================================  ==========================  ============================
run     change                                       base top                    125 MHz top
======  ===========================================  ==========================  ============================
1       patched sources, flows as in release 1.5     +1.438, +0.149 / +0.031;    +1.087, +0.136 / +0.034
                                                     sign-off electrical fails
                                                     (``rst_axi_n`` meets logic
                                                     with no buffer); spare
                                                     report fails (293 um)
2       1, with a placement blockage over the rows   +1.557, +0.115 / +0.037     route fails: one TopMetal1
        south and north of the strips from the                                   spacing marker on a tie net
        floorplan on                                                             over seed SRAM 3 after 10
                                                                                 rounds, and 94 nets left
                                                                                 over the antenna ratio
3       1, with the blockage made only before        +1.661, +0.175 / +0.047;    +1.261, +0.136 / +0.032
        legal placement (commit eeb3732)             sign-off passes, but 157
                                                     delay cells in the design
4       3, and the base top's ECO stage repairs      +1.661, +0.151 / +0.036     as run 3
        hold again as the 125 MHz top's does
        (commit 90a17c8)
======  ===========================================  ==========================  ============================

In run 1 the base top's setup repair took out ``rebuffer4144``, the only buffer behind
``rst_axi_n``, and global placement put ``u_config.kernel_copy[317]`` in the rows south of slice 3,
293 um from the nearest spare; no spare cluster reaches those rows beyond the west column. The
blockage of run 2 keeps cells out of them but changes global placement everywhere, and the 125 MHz
top's router then left a marker it could not close, which stops its antenna repair. Run 3 leaves
global placement as it was and lets legal placement move the cell out: both tops pass the spare
report (worst 93.9 um from any logic cell to a spare of each kind in both), and ``rst_axi_n``
keeps a buffer in both. The 125 MHz top's run 1 was stopped in its sign-off once run 2 was
planned.

Run 3's base top passed its sign-off (setup +1.708 ns, hold +0.043 ns, 48.61 mW), but the cell
budget counted 157 delay cells, over the 150 of release 1.1: the top's tree stage had turned 56
input port buffers into delay cells on placement estimates and padded hold with 45 more. The ECO
stage of the 125 MHz top already takes the padding out, sizes the port delay cells back to
``sg13g2_buf_1`` and repairs hold on the extracted wires (runs/speed_grade.rst); run 4 does the
same in the base top. It took out 45 cells, sized the 56 port cells back, and hold repair then
resized 55 of them and added 9 cells, with no change to the crossings' hold.

Sign-off
--------

Each level was signed off whole on the build of commit 90a17c8 (eight cores or more a run), the
tops with ``--record`` (runs/signoff.csv):

::

    SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bin_slice_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkfish: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS hawkfish_125mhz: 31 passed; not applicable: frozen, rebuilt, record

    hawkfish         setup +1.708 ns, hold +0.032 ns (fast), 48.59 mW, IR drop 0.067%, port skew 0.164 ns
    hawkfish_125mhz  setup +1.276 ns, hold +0.027 ns (fast), 53.92 mW, IR drop 0.059%, port skew 0.154 ns
    bin_slice        setup +0.647 ns, hold +0.062 ns, 10.42 mW (release 1.4's figures)
    bin_slice_125mhz setup +0.425 ns, hold +0.045 ns, 11.38 mW (release 1.5's figures)

The strips' runs before these failed only the lock check, for want of the copies of the two-lane
levels' locked limits (now in signoff/). The 125 MHz top's first run failed power, ir, levels and
goals because it started while the strip's run, which empties its folder, was still going; its
second run passed. The base top has 9,937 placed cells, under the 10,000 above which the kit's
extra DRC rules may be left out, so its drc ran them too (1,281 s), and they passed. The
mutants of both tops' draws all died (100% in all modules and in control logic).

Project checks
--------------

On the same build, ``make`` of the checks that ``make signoff`` runs, base grade and 125 MHz grade:

::

    RESET CHECK PASS                 (patched RTL, synthesized and routed netlists, both grades)
    reset-edge: BENCH PASS; reset-edge-fault: BENCH FAIL with the three expected lines
    flat setup +0.666 ns, hold +0.126 ns (slow), +0.036 ns (fast)       base
    flat setup +0.399 ns, hold +0.130 ns (slow), +0.009 ns (fast)       125 MHz
    FLAT TIMING PASS, SCAN CHECK PASS (chains 8 to 11: 575, 576, 103, 813 / 572, 573, 109, 813)
    latency 34 in every slice, RTL and routed netlist, both grades
    HANDOFF ABSTRACT and TIMING PASS at three corners, both levels, both grades
    floorplan check of hawkfish: pass (both tops)
    SPARE REPORT PASS: 477 spares in each top (5.07% base, 4.97% 125 MHz), worst 93.9 um
    FILL TIMING PASS: base top +1.589 / +0.037 ns, flat +0.174 / +0.125 (slow), +0.037 (fast);
                      125 MHz top +1.249 / +0.030 ns, flat +0.123 / +0.130 (slow), +0.013 (fast)
    whole design: 104,204 placed cells (at most 104560), 112 delay cells (at most 150)   base
    whole design: 104618 placed cells (at most 106650), 72 delay cells (at most 150)     125 MHz
    lef compare: the base top against the ECO'd top of release 1.5, and the 125 MHz top against
                 the base top: 3600 by 1800 um, 341 pins with 389 shapes, LEF COMPARE PASS
    54 survivor proofs and fault cases ended as expected

The survivor proofs' harness now holds both resets low for two ``clk_axi`` edges, the shortest reset
that the integration notes allow: with one cycle, as before, the clocked resets never reached the
register file, and the four proofs that read its tables found counterexamples from unreset tables.

Clock skew window
-----------------

``make flat-timing`` of each grade on these layouts prints the worst hold slack of the paths
between the two clocks at each corner. A skew of ``clk_axi`` against ``clk_core`` at the pins
takes its own size out of one direction's hold: later from clk_core to clk_axi paths, earlier from
clk_axi to clk_core paths.

======  ======  =====================  =====================  ==================================
grade   corner  clk_axi to clk_core    clk_core to clk_axi    window at the pins
======  ======  =====================  =====================  ==================================
base    slow    0.303 ns               0.384 ns               0.38 ns later, 0.30 ns earlier
base    fast    0.118 ns               0.085 ns               0.08 ns later, 0.11 ns earlier
125     slow    0.325 ns               0.279 ns               0.27 ns later, 0.32 ns earlier
125     fast    0.144 ns               0.037 ns               0.03 ns later, 0.14 ns earlier
======  ======  =====================  =====================  ==================================

The window of release 1.1's layout (0.07 ns later, 0.18 ns earlier, fast corner only) did not hold
for the top handed off since release 1.3, whose ``clk_axi`` tree came 0.06 ns (fast) after
``clk_core``; no run gave that top's crossing slacks, and it is not built any more.

The sign-off of each top gives the trees' mean arrival at the registers (insertion delay), slow
/ fast: base ``clk_core`` 2.280 / 0.965 ns, ``clk_axi`` 2.316 / 0.986 ns; 125 MHz
``clk_core`` 2.412 / 1.014 ns, ``clk_axi`` 2.516 / 1.065 ns. The integration notes (Clocks) give
both tables.

Open
----

* No clean ``make signoff SIGNOFF_FLAGS=--release`` of release 1.6 was run; the levels were signed
  off one by one on the working build.
* The emulation of a late reset fall holds only ``clear_mask`` or ``commit_pending``, by one edge;
  table bytes are not skewed against one another, and on the core side only the assertion on the
  clocked reset's timing covers the status registers. The a + 3 case is not simulated.
* ECO 1's change to ``hf_config`` has no fault case any more (see Bench).
* The 125 MHz grade's thinnest hold, +0.009 ns flat at the fast corner on the output port path
  ``u_merge.hist_out_data[63]``, passes with the least margin of the release.

CI: ``.ci/run`` passed with an empty home on fresh clones of commit 3ec983d (608 s) and of commit
90a17c8 (430 s).
