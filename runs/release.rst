Release 1.0
===========

Release 1.0 is the layout at the fixed outline (layout sources of commit 9ffda41). Two runs were
made on it besides those of the closure record: one ``make signoff`` with the release bars from a
clean checkout, and the kit's DRC deck with its extra rules on the top's GDS.

Clean sign-off with the release bars
------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran once on a fresh clone of commit 25d79f5, with an
empty build folder and an empty home, on eight threads. It synthesized both levels, built the
strip to GDS with its views, built the top to GDS, ran the sign-off of each level with
``--release`` and then the project's own checks. It took 51 minutes and exited 0.

::

    SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS hawkfish: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  goals        7 of 7 items passed
    PASS  record       19 of 19 items passed
    RESET CHECK PASS
    flat setup at slow: worst slack 0.712 ns, total negative slack 0.000 ns
    flat hold at fast: worst slack 0.043 ns, total negative slack 0.000 ns
    FLAT TIMING PASS
    SCAN CHECK PASS
    netlist slice 0 34 ... netlist slice 3 34
    HANDOFF TIMING hawkfish fast PASS

Both reports say ``release: true`` with no check left unrun. The record check compared the main
figures with runs/signoff.csv, written by the whole runs of the closure record, and all lay within
its bounds; the figures were the same to the last digit. The lock check compared the locked limits.
At this release the strip's DRC left out the kit's extra rules, as a release of over 10,000 cells
does (the closure record's run of the strip ran them, with no marker). The top alone has 9,584
cells, so its DRC ran them.

Kit's DRC deck on the top's GDS
-------------------------------

``make drc-extra`` ran the kit's ``run_drc.py`` on ``build/hawkfish/final.gds`` (the top with the
strips' and the SRAMs' layouts inside) with all its tables, density and the extra rule set, in
two processes. It took 2 hours 20 minutes, of which the extra rule set took 2 hours 7 minutes on
one core.

::

    drc extra rules: 0 markers
    drc M1.j: 1 markers in hawkfish          (and M2.j to M5.j, TM1.c, TM2.c, AFil.g: 1 each)
    drc M2Fil.h: 32 markers in hawkfish      (M1Fil.h 9, M3Fil.h 23, M4Fil.h 30, M5Fil.h 18)
    drc metal1_pin_Offgrid: 2048 markers in RM_IHPSG13_1P_512x64_c2_bm_bist, hawkfish
    drc: 2168 markers in final_hawkfish_full.lyrdb

The extra rules found nothing. Two kinds of markers come from the other decks, whose rules the
sign-off does not judge:

* Density. The block carries no metal or Activ fill, so the global density rules (35% on Metal1
  to Metal5 and Activ, 25% on TopMetal1 and TopMetal2) and the 25% coverage of every 800 um window
  fail. Fill is not placed by the flow. These markers stay open until fill is added, in the block
  or at chip level.
* Metal1 pins off the 5 nm grid. All of them lie inside the kit's SRAM layouts: 1,024 in the
  512x64 cell, and 1,024 reported at the top, every one of which falls inside the outline of a
  seed SRAM (512x16). Each count is exactly 1,024, which looks like a limit of the report, so the
  true number may be higher. No marker lies outside the SRAMs.

Not done
--------

* No fill was added, and the deck was not run again.
* The deck's other checks that need switches (antenna) were not asked for; the sign-off's antenna
  check passed at both levels.
