Release 1.2
===========

Release 1.2 is commit 654a153. ``make signoff SIGNOFF_FLAGS=--release`` ran once on a fresh
clone of it, with an empty build folder and an empty home, on eight threads. It synthesized both
levels, built them to GDS with the strip's views, ran both sign-offs with ``--release`` and then
the project's own checks, and exited 0 after 49 minutes. Both routed DEFs were identical to
those of the recorded sign-off (runs/late_changes.rst).

::

    SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkfish: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       16 of 16 items passed        (bin_slice; hawkfish 19 of 19)
    RESET CHECK PASS
    flat setup at slow: worst slack 0.666 ns, total negative slack 0.000 ns
    flat hold at slow: worst slack 0.014 ns, total negative slack 0.000 ns
    flat hold at fast: worst slack 0.030 ns, total negative slack 0.000 ns
    FLAT TIMING PASS
    SCAN CHECK PASS
    netlist slice 0 34 ... netlist slice 3 34
    HANDOFF TIMING hawkfish fast PASS
    whole design: 104278 placed cells (at most 104560), 143 delay cells (at most 150)
    spare cells, outside the placed cells: 414 in bin_slice, 477 in hawkfish, 2133 in the whole design
    CELL BUDGET PASS
    SPARE REPORT PASS
    ok   beats_first_stuck_1: PASS
    ...
    ok   seed_words_fault: FAIL        (54 of 54 ended as expected)

Both reports say ``release: true`` with no check left unrun. The lock check compared the locked
limits and the RTL of release 1.1, and the record check compared the main figures with
runs/signoff.csv. The strip's DRC left out the kit's extra rules, as a release of over 10,000
cells does; ``make drc-extra`` ran them on the top's GDS, strips inside (runs/late_changes.rst).

The survivor proofs took 29 minutes of the run on one core, most of it in the fault cases that
must find counterexamples of about 4,200 cycles.
