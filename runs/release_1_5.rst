Release 1.5
===========

Release 1.5 adds the 125 MHz speed grade (``bin_slice_125mhz``, ``hawkfish_125mhz``) beside the
base grade, which is release 1.4's (runs/speed_grade.rst). ``make signoff SIGNOFF_FLAGS=--release``
ran on a fresh clone of commit 5d4d35e, with an empty build folder and an empty home, on eight
threads a layout stage. It built the base grade's strip, frozen top and ECO'd top and the 125 MHz
grade's strip and top to their filled GDS, ran the five sign-offs with ``--release`` and density
judged (the two grades' side by side on seven cores each), then the project's checks on the frozen
and the ECO'd top and on the 125 MHz grade, and exited 0 after
8,473 s (141 minutes, against the 150 or so aimed at; release 1.4's run of the base grade alone
took 108).

All five routed DEFs equal those of the build that the grade's record run signed off (commit
81278ad's layouts): sha256 0cd61af7 (bin_slice), 0f26134f (hawkfish), 75fc60d6 (hawkfish_eco1), the
base grade's three being release 1.4's, and d8ebd5eb (bin_slice_125mhz), 3b312d30
(hawkfish_125mhz). The filled GDS files of bin_slice, hawkfish_eco1 and both 125 MHz levels equal
the record build's, GDS record for GDS record, apart from the dates of the library and its cells (compared
with a short record reader on this machine; the reader is not in the repository).

::

    SIGNOFF PASS bin_slice_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkfish: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hawkfish_125mhz: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS hawkfish_eco1: 33 passed; not applicable: rebuilt

    base grade, frozen and ECO'd top (the same figures as release 1.4):
    RESET CHECK PASS              (RTL, netlists; ECO'd top: patched RTL, its netlist, routed)
    flat setup at slow: worst slack 0.666 ns; flat hold at slow 0.014 ns, at fast 0.030 ns
    FLAT TIMING PASS, SCAN CHECK PASS, netlist slice 0 34 ... netlist slice 3 34
    HANDOFF TIMING hawkfish fast PASS, floorplan check of hawkfish: pass (ECO'd top)
    whole design: 104278 placed cells (at most 104560), 143 delay cells (at most 150)
    CELL BUDGET PASS, SPARE REPORT PASS, FILL TIMING PASS: 20 runs, FRONT END CHECK PASS
    54 survivor proofs and fault cases ended as expected

    125 MHz grade:
    RESET CHECK PASS              (patched RTL, its netlist, routed)
    flat setup at slow: worst slack 0.399 ns; flat hold at slow 0.104 ns, at fast 0.033 ns
    flat setup at fast: worst slack 3.086 ns
    FLAT TIMING PASS, SCAN CHECK PASS, netlist slice 0 34 ... netlist slice 3 34
    HANDOFF TIMING hawkfish fast PASS, floorplan check of hawkfish: pass
    SPARE REPORT PASS (strip and top), FILL TIMING PASS: 12 runs
    lef compare hawkfish: ... size 3600 by 1800 um, 341 pins with 389 shapes ... LEF COMPARE PASS
    whole design: 104502 placed cells (at most 106650), 84 delay cells (at most 150)
    CELL BUDGET PASS

All five reports say ``release: true`` with no check left unrun, and each record check compared
the main figures with runs/signoff.csv: the base grade's rows as recorded for release 1.4, the
125 MHz grade's as recorded on commit 5d4d35e. Sign-off figures: bin_slice setup +0.647 / hold
+0.062 ns, 10.42 mW; hawkfish and hawkfish_eco1 +1.785 / +0.028 ns, 48.66 mW; bin_slice_125mhz
+0.425 / +0.045 ns, 11.38 mW; hawkfish_125mhz +0.511 / +0.005 ns, 53.36 mW. drc took 637 s and 667 s
on the two strips and 1,167, 1,277 and 1,160 s on the tops; lvs 502, 314, 493, 596 and 544 s. The
fault cases of the project's checks (hand-off, cell budget, spare report, LEF comparison and
others) failed as they must, and their expected failure lines stand in the log.

Commits after 5d4d35e change only documents, the plan's list of hold causes and the records in
runs/.
