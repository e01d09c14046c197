Writes and copies whole at a reset's fall
=========================================

Release 1.7 mends a fault that the clocked resets of release 1.6 left. Those resets made the
registers that the other domain reads take their reset at one edge, but what those registers were
written with was still decided from registers that the asynchronous reset clears at once:

* In the register file, ``write_accept`` came from ``address_full``, ``data_full`` and
  ``s_axi_bvalid``. An AXI reset falling shortly before the edge w at which a STATUS write is
  performed cleared them at some point of the cycle, so ``clear_toggle`` could flip at w while
  ``clear_mask`` kept the mask of an earlier clear. The core then applied the old mask at
  ``clk_core`` edge w + 1: after a clear of DROPPED, DROPPED set again and a clear of COMMIT_DONE
  meeting the reset, STATUS read 0x200 where 0x204 was due.
* In the core, ``copy`` and ``frame_start`` came from the input register and the raster timer. A
  core reset falling shortly before the copy edge n0 + 1 could reach ``commit_ack`` and the status
  bits at different edges: COMMIT_DONE set, DEFAULTS cleared and ``irq`` raised with the commit
  still pending, or the handshake finished with no COMMIT_DONE.

Zero-delay simulation shows neither; the design is the same in both grades.

.. image:: hawkfish_layout.png

Change
------

``eco/rtl_whole.patch``, applied after the other patches by ``make sources``:

* ``hf_regs``: a request is held in ``address_full`` and ``data_full`` from its handshake until
  the write is performed, and ``response_full`` holds the response until the B handshake. The three
  take the clocked reset, so they change only at clock edges, and the write is performed at the
  edge after both are set, in every register it writes. The readies, ``s_axi_bvalid`` and
  ``s_axi_bresp`` keep the asynchronous reset and are loaded from the same next-state terms, so
  their behaviour out of reset is unchanged. The holding registers of the address and the data
  load while their request is free, from these registers rather than from the readies, so that a
  handshake that the channel takes always has its address and data.
* ``hf_input``: ``sof_accepted`` is ``frame_start`` from a register of its own without a clear, its
  input gated by the core reset. ``hf_config`` takes BUSY, the copy, COMMIT_DONE, DEFAULTS and the
  commit acknowledge from it.

Outcome, as the interface specification now gives it (Commit, Resets, Where requests meet): a
write whose address and data handshakes were both made before an AXI reset's fall is performed at
the next ``clk_axi`` edge, at edge a at the latest, in full, its response lost; a core reset that
acts at the copy edge n0 + 1 leaves the copy made there with its status, and one that acts at or
before n0 stops the start of frame. Before, a reset acting at n0 + 1 stopped the copy. The design
plan (Clocks, resets and modes; Functional changes), review case S4 and the integration notes
(Resets) say the same.

Bench
-----

``eco/bench_whole.patch`` changes the model to the outcome above; run ``commit_reset`` expects the
copy for a reset at n0 + 1, and run ``reset_edge`` (now about 86,400 edges) adds:

* a STATUS clear of COMMIT_DONE performed at the edge where an AXI reset falls, 1 ns after it,
  after an earlier clear of DROPPED and DROPPED set again, twice: STATUS must read 0x004 after the
  reset, IRQ_ENABLE 0;
* a COMMIT performed at that edge, with a start of frame at a + 2: the copy is made with the new
  tables;
* core resets 1 ns before n0 + 1 in both ``clk_axi`` phases, twice: STATUS read at n0 + 2 or
  n0 + 3 shows COMMIT_DONE, ``irq`` rises, STATUS 0x200 after the release, and the next frame runs
  the reset tables;
* core resets 1 ns before n0 in both phases: no COMMIT_DONE, no ``irq``, STATUS 0x300 after the
  release, and the next start of frame takes the commit.

``tb/hawkfish_reset_edge_tb.sv`` (``make reset-edge``) now emulates a late fall by sampling, just
after every ``clk_core`` edge, the next value of ``clear_mask``, ``clear_toggle``,
``commit_pending``, ``commit_ack`` and the status bits from their inputs; when a reset that the
register file or the core takes falls between edges, the register that the run names takes at the
next edge the value from before the fall and the others what the simulation gives. On the patched
sources the emulation changes nothing (no register is forced) and the run passes. ``make
reset-edge-whole-fault`` runs it on a copy without ``eco/rtl_whole.patch``, where it fails::

    edge 6999: clear_toggle takes 1 from before the reset
    ERROR ... s_axi_rdata 00000001, expected 00000004
    ... clear_mask takes 001 from before the reset
    ERROR ... s_axi_rdata 00000005, expected 00000004
    ... commit_ack takes 1 from before the reset
    ERROR ... STATUS read at n0 + 2 or n0 + 3 gave 00000100, COMMIT_DONE expected 1
    ... status_flags take 001 from before the reset
    ERROR ... s_axi_rdata 00000300, expected 00000200
    ERROR ... hist_out (the next frame took the commit)
    BENCH FAIL

Without the emulation the old sources also fail run ``reset_edge`` (the clear is lost, 0x005 for
0x004; the copy is stopped) and run ``commit_reset`` (the reset at n0 + 1). Two new sign-off fault
cases of each top, ``tests/faults/write_channel_async_reset.patch`` (the write channel back on the
asynchronous reset) and ``tests/faults/copy_start_from_input.patch`` (``sof_accepted`` following
the input register's ``frame_start``), make run ``reset_edge`` fail, and the faults check passed 3
of 3 in both tops; ``reset_unclocked.patch`` now fails on the lost clear.

Layout
------

The change adds two flip-flops (``response_full``, ``sof_accepted``), moves two from the
asynchronous reset to the clocked one and moves the holding-register gates, the status bits and
the copy onto them, so both tops were laid out again from the patched sources on their grades'
strips, with the flows of release 1.6 (``make``, eight threads). ``make sources`` now replaces
only the files whose content changed, so the bench patch left synthesis and layout as they were.
The strips' DEFs stay sha256 0cd61af7 and d8ebd5eb; their filled GDS were made again by ``make``
(the fill reads the top's strap bands), compared shape by shape with release 1.6's and found equal,
and release 1.6's files, which the strips' sign-off reports name, were put back.

======  ====================  ===========================  ===========================
top     synthesis             flow, after the ECO stage    DEF sha256
======  ====================  ===========================  ===========================
base    4,893 cells           setup +1.436, hold +0.144 /  be9d6300
                              +0.037 ns
125     4,971 cells           setup +0.844, hold +0.075 /  76734778
                              +0.034 ns
======  ====================  ===========================  ===========================

Setup is lower than release 1.6's (+1.661 and +1.261 ns in the flow) on paths that the change does
not touch: the worst path of the 125 MHz top runs from seed SRAM 3's read data through a
capacitance repair buffer to ``pin_value[4]`` (+0.813 ns in its sign-off); the new placements
differ throughout.

Sign-off
--------

The strips' sign-offs of release 1.6 stand (same DEFs and filled GDS). Each top was signed off
whole on this build, with ``--record`` (runs/signoff.csv), one after the other, ten cores each:

::

    SIGNOFF PASS hawkfish: 31 passed; not applicable: frozen, rebuilt, record          (27 min)
    SIGNOFF PASS hawkfish_125mhz: 31 passed; not applicable: frozen, rebuilt, record   (23 min)

    hawkfish         setup +1.509 ns, hold +0.032 ns (fast), 48.85 mW, IR drop 0.042%, port skew 0.200 ns
    hawkfish_125mhz  setup +0.813 ns, hold +0.034 ns (fast), 53.56 mW, IR drop 0.090%, port skew 0.160 ns

Bench 14 of 14 items in both (ten runs; 18.5 s and 13.1 s of simulation), mutants 100% in all
modules and in control logic, faults 3 of 3. Both tops have under 10,000 placed cells (9,870 and
9,809), so drc ran the kit's extra rules too (1,292 s and 1,018 s), and they passed. Before these
runs, partial runs of each top (``--only`` all checks but the bench's, and ``--only drc,lvs``)
passed on the same layouts.

Project checks
--------------

On the same build:

::

    RESET CHECK PASS                 (patched RTL, synthesized and routed netlists)
    reset-edge: BENCH PASS; reset-edge-fault and reset-edge-whole-fault: BENCH FAIL as required
    flat setup +0.666 ns, hold +0.056 ns (slow), +0.044 ns (fast)                      base
    FLAT TIMING PASS, SCAN CHECK PASS (chains 8 to 11: 573, 573, 109, 814)              base
    latency 34 in every slice, RTL and routed netlist                                  base
    HANDOFF ABSTRACT and TIMING PASS at three corners, both levels, and the fault cases base
    floorplan check of hawkfish: pass                                                  base
    SPARE REPORT PASS: 477 spares (5.08%), worst 94.1 um                               base
    whole design: 104,181 placed cells (at most 104560), 112 delay cells (at most 150) base
    FILL TIMING PASS: top +1.105 / +0.044 ns, flat +0.174 / +0.061 (slow), +0.044 (fast)  base
    RESET CHECK PASS (RTL, netlists, routed); reset-edge: BENCH PASS                 125 MHz
    flat setup +0.399 ns, hold +0.075 ns (slow), +0.034 ns (fast)                      125 MHz
    FLAT TIMING PASS, SCAN CHECK PASS (chains 8 to 11: 576, 576, 103, 814)              125 MHz
    latency 34 in every slice, RTL and routed netlist                                  125 MHz
    HANDOFF ABSTRACT and TIMING PASS at three corners, both levels                     125 MHz
    floorplan check of hawkfish: pass                                                  125 MHz
    SPARE REPORT PASS: 477 spares (5.11%), worst 95.7 um                               125 MHz
    whole design: 104,348 placed cells (at most 106650), 73 delay cells (at most 150)  125 MHz
    FILL TIMING PASS: top +0.750 / +0.036 ns, flat +0.123 / +0.080 (slow), +0.036 (fast) 125 MHz
    LEF COMPARE PASS: the 125 MHz top's abstract against the base top's, 341 pins      125 MHz
    survivor proofs: see below

The survivor proofs' harness of ``commit_again`` read ``u_config.frame_start``, which the change
replaced, and did not elaborate; the first ``make survivor-proofs`` on this build ended with the
other 52 proofs and fault cases as expected and those two as errors. The harness now reads
``sof_accepted`` from the end of the first reset on (the register holds its power-up value until
the first edge), and its lemmas on the raster timer leave out an acknowledge that a core reset has
met, since the copy is now also made at the edge where a core reset acts; ``commit_again`` then
proves and ``commit_fault`` fails as it must (run alone). A second full ``make survivor-proofs``
was stopped after 21 of the 54 had ended as expected, to land the release; the full set was not
run again after the harness change.

Clock skew window
-----------------

``make flat-timing`` of each grade prints the worst hold slack of the paths between the two
clocks at each corner; a skew of ``clk_axi`` against ``clk_core`` at the pins takes its own size
out of one direction's hold.

======  ======  =====================  =====================  ==================================
grade   corner  clk_axi to clk_core    clk_core to clk_axi    window at the pins
======  ======  =====================  =====================  ==================================
base    slow    0.249 ns               0.394 ns               0.39 ns later, 0.24 ns earlier
base    fast    0.114 ns               0.080 ns               0.08 ns later, 0.11 ns earlier
125     slow    0.443 ns               0.394 ns               0.39 ns later, 0.44 ns earlier
125     fast    0.149 ns               0.143 ns               0.14 ns later, 0.14 ns earlier
======  ======  =====================  =====================  ==================================

The sign-off of each top gives the trees' mean arrival at the registers (insertion delay), slow
/ fast: base ``clk_core`` 2.393 / 0.999 ns, ``clk_axi`` 2.462 / 1.033 ns; 125 MHz ``clk_core``
2.110 / 0.924 ns, ``clk_axi`` 2.274 / 0.953 ns. The integration notes (Clocks) give both tables.

Open
----

* ``sof_accepted``'s input also reads the raster timer, the input register and the core's copy of
  ``LINE_PERIOD``, which the core reset clears or sets at once, beside the reset's own gate. If a
  fall changes one of them before the gate closes, the input can rise for that time: a
  start-of-frame beat inside a running frame (otherwise a raster error), at a line end or while
  ``LINE_PERIOD`` takes its reset value, could then be taken as a start, whole with its copy and
  status. A reading of the routed tops (not a project check; the top's netlist and flat SPEF, the
  flip-flops' clear arcs enabled, ``test_mode`` held low) finds the gate closing after the
  earliest such change, through ``u_config.line_period[11]``: the reset's gate reaches
  ``sof_accepted`` at most 3.901 ns (slow) and 1.558 ns (fast) after ``rst_core_n`` falls in the
  base top, against at least 3.639 and 1.461 ns through a cleared register, a window of 0.26 and
  0.10 ns; 3.043 against 2.496 ns and 1.213 against 1.005 ns in the 125 MHz top (0.55 and 0.21 ns).
  The gate's net is the end of the core reset's buffer tree. A mend needs that input to take no
  register that the reset clears at once (an edge-only copy of the timer's state and of
  ``LINE_PERIOD``), or a gate that closes first by construction; it was not made in this release.
* No bench run reads back a table register written at the edge where an AXI reset falls; only the
  effects of STATUS and COMMIT writes there are checked.
* The emulation gives one register of a write or a copy its value from before the fall, by one
  edge; table bytes are not skewed against one another, and the a + 3 case is not simulated.
* The survivor proofs ran in full once on this build (52 as expected, the two of ``commit_copy``
  failing to elaborate); after the harness change only those two were run, and a second full run
  was stopped after 21.
* No clean ``make signoff SIGNOFF_FLAGS=--release`` of release 1.7 was run; the tops were signed
  off one after the other on the working build, on the strips' sign-offs of release 1.6.

CI: ``.ci/run`` passed with an empty home on a fresh clone of commit 78b95d1 in 634 s; later
commits change only the documents and run records.
