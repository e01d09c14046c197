Clean sign-off
==============

``make signoff`` was run once on a fresh clone of commit 7551695, with an empty build folder and
an empty home, on eight threads. It synthesized both levels, built the strip to GDS with its
views, built the top to GDS, ran the sign-off of each level in turn and then the project's own
checks. It took 54 minutes and exited 0.

::

    SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS hawkfish: 31 passed; not applicable: frozen, rebuilt, faults
    RESET CHECK PASS
    flat setup at slow: worst slack 0.331 ns, total negative slack 0.000 ns
    flat hold at fast: worst slack 0.051 ns, total negative slack 0.000 ns
    FLAT TIMING PASS
    chain 0: 1429 flip-flops, 64 bits checked, 0 wrong, 0 unknown
    chain 11: 811 flip-flops, 64 bits checked, 0 wrong, 0 unknown
    SCAN CHECK PASS
    netlist slice 3 34

The rebuilt layouts gave the same figures as the runs of commit 9277dd3 recorded in
runs/signoff.csv, so the sign-off's record check, which the earlier runs had only written, now
compared them and passed at both levels (29 and 31 checks against 28 and 30). The strip's DRC,
with the kit's extra rules, took 2,123 s of the run.

Not part of this run: the top's DRC with the kit's extra rules, the hand-off views of the top
(``make handoff``) and the bus report (``make bus-report``), which were run separately on the
same layout.
