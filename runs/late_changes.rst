Late changes: spare cells and the ECO stage (release 1.2)
=========================================================

Release 1.2 readies both levels for a fix after the layout is frozen. The RTL is that of release
1.1 (commit c0d220f). Both layouts now carry spare cells and end with an ECO stage, and the bench
was extended against the mutants that survived it (runs/mutant_survivors.rst). The
spare plan and the ECO stage are laid out in the design plan (Spare cells, ECO stage). The
figures below come from the build and sign-off of commit 4e81acd that recorded runs/signoff.csv.
Its layout sources are those of commit a650456, and a build of commit 49ca0ea gave the same DEF
files at both levels.

Spare cells as built
--------------------

``make spare-report`` on the routed databases::

    spare cells in build/bin_slice/final.def
    region   clusters  nand2  nor2  inv  buf  mux2  a21o  flop  tielo  tiehi
    control  10        10     10    10   10   10    10    10    10     10
    lanes    26        26     26    26   26   26    26    26    26     26
    write    10        10     10    10   10   10    10    10    10     10
    414 spare cells, 1.75% of the 23697 other placed cells; 0 spares are in use.
    kind   master           free  worst (um)  over 100 um  farthest logic cell
    nand2  sg13g2_nand2_1   46    95.5        0            ctl_marker_delay[15]$_DFF_PN0_
    mux2   sg13g2_mux2_1    46    96.4        0            gen_lane[0].u_lane.product_12[14]$_DFF_P_
    flop   sg13g2_sdfrbp_1  46    95.1        0            u_hist_buffer.pair_shift[118]$_DFF_P_
    SPARE REPORT PASS

    spare cells in build/hawkfish/final.def
    region    clusters  nand2  nor2  inv  buf  mux2  a21o  flop  tielo  tiehi
    channels  3         3      3     3    3    3     3     3     3      3
    input     15        15     15    15   15   15    15    15    15     15
    merge     10        10     10    10   10   10    10    10    10     10
    regs      9         9      9     9    9    9     9     9     9      9
    seed      16        16     16    16   16   16    16    16    16     16
    477 spare cells, 5.03% of the 9490 other placed cells; 0 spares are in use.
    kind   master           free  worst (um)  over 100 um  farthest logic cell
    nand2  sg13g2_nand2_1   53    93.9        0            u_regs._1975_
    flop   sg13g2_sdfrbp_1  53    93.5        0            u_regs._1979_
    SPARE REPORT PASS

(Rows of the other kinds lie between 93.4 and 95.5 um.) Every logic cell has a spare of each kind
within 96.4 um in the strip and 93.9 um at the top. The whole design carries 2,133 spares (four
strips and the top). ``make cell-budget`` counts them on their own line::

    bin_slice: 23697 placed cells, 14 delay cells, 4 copies
    hawkfish: 9490 placed cells, 87 delay cells
    whole design: 104278 placed cells (at most 104560), 143 delay cells (at most 150)
    spare cells, outside the placed cells: 414 in bin_slice, 477 in hawkfish, 2133 in the whole design
    CELL BUDGET PASS

The strip's count, 1.75% of its cells, is near the plan's 1%. The top's is 5.0%, because the top's
4,600 logic cells are spread thinly over the west column, the seed SRAMs' bands and the east
column, and the 100 um reach needs 53 clusters there whatever the cell count (the plan's table of
reach against count). A 1% count at the top (10 clusters) would leave logic about 250 um from a
spare. We kept the reach and list the count as above the target.

The pictures show the clusters (red) over each level's cells:

.. image:: bin_slice_spares.png
.. image:: hawkfish_spares.png

The spare flip-flops take a clock leaf each. At the bench's workload the strip's power rose from
9.59 mW (release 1.1) to 10.42 mW, of which 0.23 mW is in the spare flip-flops and 0.60 mW in the
clock branches that reach them, and the top's own logic from 6.07 to 6.86 mW. Both stay under the
power goals at the workload (13.3 and 59.0 mW): the sign-off measured 10.42 and 48.66 mW. The
power records' estimate at the specified operating point, where the processing is busy for a
larger share of the cycles, rose from 12.7 to 13.7 mW for a strip and from 58.4 to 63.1 mW for
the whole design, above the figures of the goals. Most of the rise is the spare flip-flops and
their clock branches, which are clocked in every cycle. The records are in runs/records/1.2.

Sign-off of the spared layouts
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels from commit 4e81acd, signed them off,
wrote runs/signoff.csv and ran the project's checks::

    SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: power_mw=10.422 setup_slack_ns=0.64716 hold_slack_ns=0.061568 synth_cells=20172
    SIGNOFF PASS hawkfish: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: power_mw=48.662 setup_slack_ns=1.785 hold_slack_ns=0.027956 synth_cells=4891
    flat setup at slow: worst slack 0.666 ns, total negative slack 0.000 ns
    flat hold at slow: worst slack 0.014 ns, total negative slack 0.000 ns, from hist_in_data[95]
    flat hold at fast: worst slack 0.030 ns, total negative slack 0.000 ns
    FLAT TIMING PASS
    237 spare flip-flops on no chain: placed after the chains were stitched, scan enable tied low, output open
    SCAN CHECK PASS
    netlist slice 0 34 ... netlist slice 3 34
    RESET CHECK PASS
    HANDOFF TIMING hawkfish fast PASS
    CELL BUDGET PASS
    SPARE REPORT PASS

Against release 1.1 the strip's setup slack rose from +0.400 to +0.647 ns and its hold slack fell
from +0.074 to +0.062 ns; the top's fell from +1.912 to +1.785 ns and from +0.038 to +0.028 ns.
The flat hold margin is now smallest at the slow corner, on the input register of a histogram
bit, at +0.014 ns.

ECO stage in every build
------------------------

The repair on extracted wires left the end of each route stage for ``flow/<level>/eco.tcl``, which
every build runs as its last layout stage. In the build of this record the round made these
changes, timed on the flow's own extraction (slack in ns, before and after the round):

=========  =====  =======  =====  ========  ===============  ===============  ===============
level      added  resized  moved  rerouted  setup, slow      hold, slow       hold, fast
=========  =====  =======  =====  ========  ===============  ===============  ===============
bin_slice  3      43       24     99        +0.663 / +0.666  +0.238 / +0.238  +0.084 / +0.084
hawkfish   1      0        0      3         +1.804 / +1.804  +0.113 / +0.113  +0.029 / +0.031
=========  =====  =======  =====  ========  ===============  ===============  ===============

In the strip the round buffers three nets that the router led round the SRAMs past a capacitance
margin and resizes the repair buffers on their paths. At the top it pads one hold path at the fast
corner. The same rounds on the release 1.1 databases had given the slack of release 1.1 exactly
(strip +0.405 and +0.073 ns, top +1.834 and +0.031 ns, flow figures).

Round on the released layouts with the sign-off's parasitics
------------------------------------------------------------

A round can also start from a released database and time it with the parasitics that its sign-off
wrote (``make eco-round-bin_slice ECO_PARASITICS=DIR``, and the same for ``hawkfish``). It then
loads the final database instead of the route stage, since those parasitics describe the released
wires. The first try loaded the route stage and stopped at its first step, because the sign-off's
files name the nets and buffers that the build's round had added. We ran one round on each level,
in a separate checkout with the same layout, with the parasitics of this record's sign-off, and
then the sign-off's slack, electrical and parasitics checks on the result:

=========  =====  =======  ========  ==================  ==================  ===============
level      added  resized  rerouted  setup, flow start   sign-off setup      sign-off hold
                                                         before / after      before / after
=========  =====  =======  ========  ==================  ==================  ===============
bin_slice  1      2        5         +0.649              +0.647 / +0.647     +0.062 / +0.062
hawkfish   2      0        5         +1.784              +1.785 / +1.785     +0.028 / +0.042
=========  =====  =======  ========  ==================  ==================  ===============

Read with the sign-off's files, the flow's timer starts within 2 ps of the sign-off's setup slack
and 1 ps of the top's hold slack. In the strip the round buffers one net that the sign-off's
wires put inside the 10% design-rule margin (``load_slew7956``). At the top it pads the two hold
paths under the 0.03 ns margin with a buffer each, which raises the sign-off's hold slack from
+0.028 to +0.042 ns. All three checks passed on both results. The released layouts are the
builds', without these rounds, so that ``make signoff`` rebuilds them from the committed files.

Faults found in the stage
-------------------------

* The router's own antenna cure, run inside the detailed route of a loaded routed top, moved a
  seed SRAM's output net onto other layers and raised its load to 100 fF against a limit of
  64 fF. The net passed the stage and failed the sign-off's electrical check. The stage now routes
  with the router's cure off and repairs what the antenna check finds with diodes, for up to three
  rounds. On the top the round then reroutes 3 nets and breaks no limit.
* A limits check at the end of the stage failed all 192 read-data pins of the strip's SRAMs,
  because the layout tool reads the 512x64 SRAM view's output load limit as zero. The sign-off
  holds those pins to 64 fF and passes them. The check was taken out of the stage again, and the
  sign-off's electrical check stands alone.
* The strip's route stage passes its global-route repair only in its third round. The run is
  deterministic at eight threads and repeats, but a change that moves the placement can need a
  fourth round.

Functional ECO
--------------

No design fault was found in this release (runs/mutant_survivors.rst), so no functional ECO was
made and eco/ holds no patch. The stage's path for a functional patch (the patched RTL
resynthesized, the changed registers' fan-in cones copied into the routed database and mapped onto
spares) is not written, and a metal-only change through the spares has not been tried on either
level.

Kit's DRC deck on the top's GDS
-------------------------------

``make drc-extra`` ran the kit's deck, extra rules included, on the top's GDS of the build of
commit 49ca0ea (the same DEFs as the record), in 54 minutes on two processes::

    drc extra rules: 0 markers
    drc M1.j: 1 markers in hawkfish          (and M2.j to M5.j, TM1.c, TM2.c, AFil.g: 1 each)
    drc M2Fil.h: 32 markers in hawkfish      (M1Fil.h 6, M3Fil.h 19, M4Fil.h 30, M5Fil.h 15)
    drc metal1_pin_Offgrid: 2048 markers in RM_IHPSG13_1P_512x64_c2_bm_bist, hawkfish
    drc: 2158 markers in final_hawkfish_full.lyrdb

The extra rules found nothing, as on release 1.0. The other markers are the same two kinds as
there: the density rules, which fail because the block carries no fill (10 fewer window markers
than release 1.0), and Metal1 pins off the grid inside the kit's SRAM layouts. The sign-off's
own DRC passed at both levels.

Not checked
-----------

* No density fill, as in earlier releases, so the density markers above stay open.
* The functional-patch path of the ECO stage, as above.
