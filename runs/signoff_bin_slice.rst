Sign-off of bin_slice
=====================

Two whole sign-off runs of ``signoff/bin_slice.toml`` were made on the routed strip with four
lanes, both on eight cores, with the layout of commit 9277dd3 (the routed database, its GDS and
the synthesized netlist were not rebuilt between them).

First run: the bench did not build
----------------------------------

The strip is tested where it stands, by the top's bench, and that bench also builds the seed line
buffer's SRAM, which the strip's configuration did not name:

::

    ERROR bench        0 of 1 items passed, 1 s
            error run: the bench does not build: %Error-MODMISSING: rtl/hf_sram_512x16.sv:12:3:
            Cannot find file containing module: 'RM_IHPSG13_1P_512x16_c2_bm_bist'
    FAIL  structure    5 of 6 items passed, 19 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    SIGNOFF FAIL bin_slice (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim,
            structure, power, ir, record

Every check that needs the bench (coverage, mutants, gatesim, power, ir) failed with it. The
layout checks passed: DRC with the kit's extra rules (1,724 s), LVS, routing, antenna, slack and
electrical. The fixes were all in the configuration: the 512x16 SRAM is named as a macro, the
strip's unread ``test_mode`` is listed with its reason (its reset comes synchronized from the
top), and the bench instance is given as ``dut.g_slice[0].u_slice``, the name in the top's RTL.

Second run: pass
----------------

::

    PASS  slack        42 of 42 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 974 s
    PASS  drc          3 of 3 items passed, 1557 s
    figures: bench_cycles_per_pixel=8 bench_latency_cycles=34 synth_cells=20004
             cell_area_um2=3.7831e+05 power_mw=15.448 period_ns=8.68 setup_slack_ns=0.3644
             hold_slack_ns=0.071319
    SIGNOFF PASS bin_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The run was made with ``--record``, which wrote ``runs/signoff.csv``.

=======================================  ================  ================
figure                                   first run         second run
=======================================  ================  ================
verdict                                  FAIL              PASS
setup slack, worst corner (ns)           +0.364            +0.364
hold slack, worst corner (ns)            +0.071            +0.071
power on the workload (mW)               not run           15.45
static IR drop (% of 1.2 V)              not run           0.044
mutants caught                           not run           26 of 30, 15 of 20
DRC / LVS                                pass / pass       pass / pass
=======================================  ================  ================

Mutants that survive
--------------------

The bars were met (26 of 30 over all modules, 15 of 20 in control logic), and nine mutants
survived. Each was read against the design; none changes what the strip's outputs show under the
top, so no test of the top can catch it:

- the pixel-complete condition of the histogram write (``beats_intact``, two mutants): a pixel
  with a missing beat ends its frame, and its row is never read again before it is overwritten;
- the reset of the active kernel copy and of ``cfg_valid_q`` and ``out_eof``: each register is
  loaded from reset registers before it is first used;
- the valid bit of a window record (two mutants): invalid records arrive all zero, so their
  amplitude adds nothing whatever their valid bit says;
- the read capture and the read request of the histogram buffer (two mutants): the SRAM holds
  its output between reads, so capturing it again changes nothing.

These are weaknesses of the bench only in the sense that this redundant logic cannot be observed
at the ports; the design was not changed to remove them.

Not judged here
---------------

The strip's IR drop is taken with ideal supplies on its TopMetal1 pins; the drop of the top's grid
adds to it and is judged in the top's run. Flat timing of the strip inside the top is the
project's own check (runs/flat_timing.rst).
