Start of frame and status events at a core reset's fall (release 1.8)
=====================================================================

Cause
-----

Release 1.7 decided the register file's write and the copy's start of frame from registers that a
reset's fall does not clear. On the core side the same cause remained one step earlier: the status
bits (clocked reset, acting at a + 2 or a + 3) and ``sof_accepted`` (no reset) took their next
state from ``dropped``, ``raster_error``, ``frame_stop`` and ``running_next`` of ``hf_input``,
which read the input register, the raster timer and the core's copy of ``LINE_PERIOD``, all cleared
at once by the core reset, and ``sof_accepted``'s gate was the reset net at the end of its buffer
tree. A fall that reaches these registers at different times makes that logic pass through values
that neither the state before the fall nor the reset gives:

* the raster timer cleared while the input register still holds a beat of a running line:
  ``hist_valid`` falls while ``beat_valid`` is 1, so DROPPED is set between the fall and the
  status bits' reset edge (STATUS 0x604 for 0x600, ``irq`` with IRQ_ENABLE[2]);
* the raster timer cleared while ``sof_accepted``'s gate still reads 1: a start-of-frame beat
  inside a running frame or in its flush is taken as a start, with its copy, COMMIT_DONE and
  ``irq``; the pending commit is spent on the reset tables and the next frame runs on them.

Release 1.7's reading of the routed tops (runs/whole_at_reset.rst, Open) measured the second
window at up to 0.26 ns (slow) in the base top and 0.55 ns in the 125 MHz top.

Change
------

``eco/rtl_events.patch``, applied after ``eco/rtl_whole.patch`` by ``make sources``:

* ``hf_input`` (EDGE-ONLY COPIES) repeats the input register's markers (``beat_valid`` and the
  four markers) and the raster timer's state that the schedule checks read (``running``,
  ``line_cycle``, ``line_count``, ``input_ended``, ``row_complete``, ``last_row_complete``) in 24
  registers that take the core reset synchronously from ``rst_sync_n``. They change only at clock
  edges and equal the registers that they repeat while the reset is high.
* ``hf_config``'s copy of ``LINE_PERIOD`` leaves the copy's clock gate and the asynchronous reset:
  it takes the reset from ``rst_sync_n`` at the clock and loads at the copy, so it too changes only
  at clock edges. The raster timer, its only reader, is cleared at once and held until the release,
  so the copy taking its reset value at edge a rather than at once changes no output.
* ``sof_accepted``'s input, DROPPED, RASTER_ERR and BUSY's clear at the frame's end are decided
  from these registers and gated by ``rst_sync_n``, their only input that changes between edges. At
  the edge after a fall each of these registers therefore takes either the next state from before
  the fall or the one that the reset gives, whatever the order in which the fall reaches the
  registers that it clears at once. The input register, the raster timer, the pipeline, the other
  tables and the output stream still clear at once.
* An assertion in ``hf_input`` states that the 24 copies equal the registers that they repeat
  whenever the reset is high. It is checked in every RTL simulation; with the copy's line counter
  stepping by two instead of one it fails the bench's ``raster`` run at once (seen once, on a
  scratch copy of the first attempt below). The survivor proofs below prove it in the harnesses
  of the top whose proofs end (all but one, which is undecided).

Synthesis: 24 more registers in each top (2,069 to 2,093), base 4,893 to 5,059 cells, 125 MHz
4,971 to 5,171.

First attempt
~~~~~~~~~~~~~

The first form of the patch (commit 0ee9277) kept the asynchronous copy of ``LINE_PERIOD`` and
added a second one, ``line_period_event``, on the synchronous reset for the edge-only copies, and
the assertion compared the two as well. Both tops were laid out from it (DEFs 3cd7cc4f and
1e20461d; flow setup +1.741 and +1.290 ns) and the project checks of both grades passed on them,
but the base top's sign-off failed its bench: the assertion failed in all ten runs at the first
edge after the release, in the sign-off's two-state simulation with random initial values (the
project's four-state runs had passed). A small test in the same simulator showed a register behind
a closed clock gate with an asynchronous reset keeping its random initial value when the reset net
starts low, since no falling edge reaches it; the asynchronous copy of ``LINE_PERIOD`` is such a
register, the synchronous one is not. The failing field was not read from the sign-off's run. The
first survivor-proof run on that build also found the assertion failing in every harness whose
``LINE_PERIOD`` is free (only the asynchronous copy was cut). With one copy on the synchronous
reset (commit 3f62089) the sign-off's bench passes (partial run, ``--only bench``: 14 of 14), and
no harness needs to cut a second copy. That build's sign-off, power and mutant figures are not
used: its bench failed, so its mutants check, which passed, judged nothing.

Bench and emulation
-------------------

``eco/bench_events.patch`` adds the late-arrival mode ``LATE_TIMER_FIRST`` to
``tb/hawkfish_reset_edge_tb.sv``: at a core reset's fall between edges the raster timer clears at
once, as the simulation gives, while the input register keeps its value from before the fall up
to the next ``clk_core`` edge and ``sof_accepted`` reads its gate as high at that edge (it takes
``hist_in_valid && hist_in_sof && !running_next`` sampled just before the edge). Run
``reset_edge`` adds, under that mode:

* ``reset_edge_line`` (twice, one per ``clk_axi`` phase): a frame with every beat accepted,
  IRQ_ENABLE 0x7, a core reset 1 ns before edge a in line 0; STATUS read at ``clk_axi`` edges a + 1
  and a + 2 must give 0x600 with ``irq`` low, 0x200 after the reset edge, then a frame runs;
* ``reset_edge_sof`` (twice): a start-of-frame beat in line 1 of a running frame, and one in the
  flush, with a commit of tables T1 pending (STATUS 0x500), at edge r where a core reset acts; the
  read at r + 2 must give 0x500 with ``irq`` low, 0x300 after the reset edge, and the next frame
  must run on T1 (STATUS 0x401, output compared with the model).

The sources that ``make sources`` lists come in a fixed order (``SRC_PATCHES`` in the Makefile),
since ``bench_events.patch`` and ``rtl_events.patch`` do not sort after the patches that they are
made against; a listed patch that is missing stops the build.

::

    make reset-edge                  BENCH PASS (patched sources; the emulation holds the input
                                     register at four falls, sof_accepted never taken)
    make reset-edge-events-fault     BENCH FAIL as required on the sources without
                                     eco/rtl_events.patch: sof_accepted takes 1 from before the
                                     reset; STATUS read at r + 2 gave 00000505 (line 1) and
                                     00000501 (flush), expected 500; irq high after the ignored
                                     start of frame; 0x200 for 0x300 and 0x600 for 0x401 after
                                     the release; hist_out; STATUS read at a + 1 and a + 2 gave
                                     00000604, expected 600; irq high at a core reset across a line
    make reset-edge-whole-fault      BENCH FAIL as required (sources without eco/rtl_whole.patch,
                                     and so without the two new patches)
    make reset-edge-fault            BENCH FAIL as required

In line 1 the faulted copy reads 0x505, not 0x501: the held ``beat_valid`` with the timer cleared
also sets DROPPED at r. The ten sign-off bench runs pass on the patched sources (RTL simulation,
scratch run of each ``+test``).

The sign-off's fault case ``copy_start_from_input`` patched ``sof_accepted`` in
``eco/rtl_whole.patch``, which ``eco/rtl_events.patch`` now rewrites; it patches the new patch
instead, and fails bench runs ``reset_edge`` and ``commit_reset`` (scratch run, then the faults
check below). No sign-off fault case covers the new change: the sign-off's bench is the
zero-delay bench without the emulation wrapper, where the faulted and the mended sources behave
alike.

Layout
------

The edge-only copies need 24 flip-flops and their logic beside the registers that they repeat,
more than spare cells can carry, so both tops were laid out again from the patched sources on
their grades' strips, with the flows of release 1.7 (``make``, eight threads; synthesis to the ECO
stage in about 35 s a top). The strips' DEFs stay sha256 0cd61af7 and d8ebd5eb. Their fill reads
from the top's DEF only the strips' four placements and the TopMetal2 stripes, which are those of
release 1.7 (the lines hash alike in both grades), so release 1.6's filled GDS of the strips, which
their sign-off reports name, stand as they are; the tops were streamed and filled again.

======  ====================  ===========================  ===========================
top     synthesis             flow, after the ECO stage    DEF sha256
======  ====================  ===========================  ===========================
base    5,059 cells           setup +1.550, hold +0.181 /  9b48548f
                              +0.041 ns
125     5,171 cells           setup +1.093, hold +0.148 /  1f02d2e0
                              +0.030 ns
======  ====================  ===========================  ===========================

The first sign-off of this base top (DEF 1e1472ee) failed one electrical item, ``port_buffers``:
``rst_core_n`` drove its synchronizer's test-mode multiplexer and two flip-flops' resets beside a
buffer, after setup repair at placement had rebuffered the port's net (release 1.7's top had one
buffer there); every other check that had ended passed (bench 14 of 14, gatesim, mutants, lvs, ir,
power, coverage), and the run was stopped while drc ran. The top's ECO stage now gives every
input port but the clocks that drives anything other than buffers one buffer of the port cell
again, after the port (commit 3849d71): ``rst_core_n`` and ``test_mode`` in the base top (5 cells
added, 71 removed, 80 nets rerouted in the stage), ``test_mode`` in the 125 MHz top. Only the ECO
stage ran again.

The 125 MHz top's placement then left the constant register ``u_config.cfg_addr[5]`` in a channel
472 um from the nearest spare cluster, and ``make spare-report`` of the grade failed (the base top's
passed). The ECO stage now also moves a logic cell that lies over 100 um from every cluster to
80 um from the nearest cluster's NAND2 and legalizes it with its other changes (commit 3769200):
that one cell in the 125 MHz top (DEF 26b8a4d9 to 1f02d2e0), none in the base top, whose DEF
came out the same bytes (9b48548f). The figures above are after both changes.

Sign-off
--------

The strips' sign-offs of release 1.6 stand (same DEFs and filled GDS). Each top was signed off
whole on the final layouts (commit 3769200's flow; base DEF 9b48548f, 125 MHz 1f02d2e0), with
``--record`` (runs/signoff.csv), one after the other, ten cores each:

::

    SIGNOFF PASS hawkfish: 31 passed; not applicable: frozen, rebuilt, record          (28 min)
    SIGNOFF PASS hawkfish_125mhz: 31 passed; not applicable: frozen, rebuilt, record   (26 min)

    hawkfish         setup +1.634 ns, hold +0.037 ns (fast), 48.94 mW, IR drop 0.061%, port skew 0.211 ns
    hawkfish_125mhz  setup +1.120 ns, hold +0.025 ns (fast), 53.37 mW, IR drop 0.056%, port skew 0.170 ns

Bench 14 of 14 items in both, mutants 100% in all modules (30 of 30) and in control logic (20 of
20), faults 3 of 3. The base top now has 10,088 placed cells, over 10,000, so its drc ran without
the kit's extra rules, as the configuration sets for a design of that size (release 1.7's 9,870
cells had them run).

Runs ``events 1`` and ``events 2`` in the runs table are the base top's earlier sign-offs: the
first attempt's (bench failed, see First attempt) and the one on DEF 1e1472ee (electrical failed on
``port_buffers``, stopped while drc ran). The 125 MHz top's first sign-off on DEF 26b8a4d9 was
stopped when its project checks found ``u_config.cfg_addr[5]`` out of the spares' reach (below).

Project checks
--------------

On the same build:

::

    RESET CHECK PASS                 (patched RTL, synthesized and routed netlists)    base
    reset-edge: BENCH PASS; reset-edge-fault, -whole-fault, -events-fault: BENCH FAIL as required
    flat setup +0.666 ns, hold +0.190 ns (slow), +0.041 ns (fast)                      base
    FLAT TIMING PASS, SCAN CHECK PASS (chains 8 to 11: 588, 589, 102, 814)              base
    latency 34 in every slice, RTL and routed netlist                                  base
    HANDOFF ABSTRACT and TIMING PASS at three corners, both levels, and the fault cases base
    floorplan check of hawkfish: pass                                                  base
    SPARE REPORT PASS: 477 spares (4.96%), worst 94.1 um, and its fault case           base
    whole design: 104,399 placed cells (at most 104560), 114 delay cells (at most 150) base
    FILL TIMING PASS: top +1.434 / +0.043 ns, flat +0.174 / +0.191 (slow), +0.043 (fast)  base
    RESET CHECK PASS (RTL, netlists, routed); reset-edge: BENCH PASS                 125 MHz
    flat setup +0.399 ns, hold +0.087 ns (slow), +0.028 ns (fast)                      125 MHz
    FLAT TIMING PASS, SCAN CHECK PASS (chains 8 to 11: 588, 589, 102, 814)              125 MHz
    latency 34 in every slice, RTL and routed netlist                                  125 MHz
    HANDOFF ABSTRACT and TIMING PASS at three corners, both levels                     125 MHz
    floorplan check of hawkfish: pass                                                  125 MHz
    SPARE REPORT PASS: 477 spares (4.93%), worst 94.1 um                               125 MHz
    whole design: 104,693 placed cells (at most 106650), 146 delay cells (at most 150) 125 MHz
    FILL TIMING PASS: top +0.987 / +0.025 ns, flat +0.123 / +0.093 (slow), +0.034 (fast) 125 MHz
    LEF COMPARE PASS: the 125 MHz top's abstract against the base top's, 341 pins      125 MHz
    survivor proofs: 53 of 54 proofs and fault cases as expected; shift_every_word undecided
                     (time-out), see below

The reset-edge targets ran on the RTL of commit 3f62089, which the layouts share. The survivor
proofs ran in full once on that RTL (``make survivor-proofs``); the harnesses of
``line_period_bound`` and ``commit_copy`` failed at the first step, before any edge in reset,
because the core's copy of ``LINE_PERIOD`` now takes the reset at the clock and holds its power-up
value until then. Their lemma and proof now hold from the end of the first reset on (also in
``lane_loads``, whose proofs had not yet run when the change was made), and those four proofs and
fault cases were run again alone and ended as expected; 49 of the other 50 ended as expected in
the full run. ``shift_every_word`` (harness ``shift_staging``, property-directed reachability) ran
out of its 30 minutes there, out of 60 minutes run again alone beside the tops' sign-offs, and
out of 45 minutes on an otherwise idle machine; it is undecided, not proved, and ``make survivor-proofs`` fails on it. It proved in the
full run on the first attempt's RTL. Each harness of the top now also carries the copies'
assertion, which the solver must prove too; no lemma was added for it. The first full run, on the first attempt's RTL, had found the copies' assertion failing in
every harness with a free ``LINE_PERIOD`` (see First attempt); it was stopped, and the marker that
it left made the next full run exit with an error although all its 54 results were as expected,
so ``scripts/prove_survivors.sh`` now removes the marker at its start.

Clock skew window
-----------------

``make flat-timing`` of each grade prints the worst hold slack of the paths between the two
clocks at each corner; a skew of ``clk_axi`` against ``clk_core`` at the pins takes its own size
out of one direction's hold.

======  ======  =====================  =====================  ==================================
grade   corner  clk_axi to clk_core    clk_core to clk_axi    window at the pins
======  ======  =====================  =====================  ==================================
base    slow    0.605 ns               0.301 ns               0.30 ns later, 0.60 ns earlier
base    fast    0.217 ns               0.086 ns               0.08 ns later, 0.21 ns earlier
125     slow    0.410 ns               0.515 ns               0.51 ns later, 0.41 ns earlier
125     fast    0.148 ns               0.166 ns               0.16 ns later, 0.14 ns earlier
======  ======  =====================  =====================  ==================================

The sign-off of each top gives the trees' mean arrival at the registers (insertion delay), slow
/ fast: base ``clk_core`` 2.338 / 1.012 ns, ``clk_axi`` 2.697 / 1.134 ns; 125 MHz ``clk_core``
2.461 / 1.054 ns, ``clk_axi`` 2.654 / 1.119 ns. The integration notes (Clocks) give both tables.

Open
----

* The emulation models one order of arrival: the raster timer first, the input register and
  ``sof_accepted``'s gate one edge later. It does not skew ``LINE_PERIOD``'s copy on its own, does
  not let the edge-only copies or the status bits read the reset's gate late, and runs each case at
  one offset in the line (line 0 + 300, line 1 + 200, the flush's second line + 100).
* No run puts a raster error or a stray beat at edge a - 1 with the fall just before a, where the
  specification allows the event to be taken or not.
* Registers without a reset in the datapath (the slices' input, address and data registers, the
  seed buffer's address) still take values from registers that the reset clears at once. The
  specification gives the frame in progress as lost, and the frames that the bench sends after
  each reset match the model, but whether such a register can carry a mixed value into the next
  frame was not examined register by register in this release.
* The survivor proof ``shift_every_word`` is undecided on this RTL (above).
* No clean ``make signoff SIGNOFF_FLAGS=--release`` of release 1.8 was run; the tops were signed
  off one after the other on the working build, on the strips' sign-offs of release 1.6.
