First routes of both levels
===========================

The routing stage (``flow/BLOCK/route.tcl``) routes globally with more room kept on Metal2 (0.65)
and Metal3 (0.5) than above (0.15), repairs timing on the global routes, repairs antennas,
places fill cells without decap, routes in detail, and writes ``final.odb`` and ``final.def``
ahead of extraction. The strip routes Metal2 to Metal5 and the top up to TopMetal1. GDS is
streamed by KLayout with the kit's cell and SRAM layouts, and at the top the strip's GDS.

The top's first GDS held two sets of standard cells, the strip's renamed (``sg13g2_inv_1$1``).
Merging cells of equal names instead broke the SRAMs: the kit's 512x64 and 512x16 layouts hold 26
cells of the same names and different content. The strip's GDS is now read first, so that its
standard cells serve the top too, and only the SRAMs' clashing cells and some via cells are
renamed.

Strip: a detour broke two capacitance limits
--------------------------------------------

The first route of the strip ended with no router violation, but the sign-off's electrical
check failed on two nets:

::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer1182/X 351 fF (at most 300),
         rebuffer1179/X 343.7 fF (at most 300)

Both drive lane logic in the east end from under the middle SRAM. Their global routes ran
straight (0.14 pF), but the router took net1182 600 um west to the 9.6 um gap between the first
two SRAMs, north through it, and east along the top edge on Metal5: 2,680 um of wire. The stage
now extracts the routed wires, repairs slew and capacitance on them, and routes the changed nets
again. That round resized 19 cells and left no limit broken.

Top: an antenna behind a strip pin
----------------------------------

The first route of the top failed the antenna check on one net into a strip:

::

    Net: net829
      Pin:   g_slice\[0\].u_slice/cfg_data[0] (bin_slice)
          Cumulative area ratio:  207.89
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

The strip's abstract gives that pin a ratio of 197.5 of its own, so almost any wire at the top
breaks the rule, and the top's repair found no rows beside the pin for a diode. The strip's
routing stage now puts a diode beside each of its 157 input ports, which the abstract reports as
diffusion area; the top then routes with no antenna violation and no diodes of its own. A first
attempt with 737 diodes at the top, beside every strip pin and every gate that a strip drives, was
dropped: the abstract already carries the antenna areas behind the pins, and only the pins with
nearly full ratios needed help.

Results
-------

From a clean build folder, synthesis of both levels, both layouts to GDS, the strip's views and
both pictures took 3 min 10 s on eight threads. The strip's routing stage takes 60 s of that and
the top's 15 s.

=========================================== ==================== ====================
Figure                                      bin_slice            hawkfish
=========================================== ==================== ====================
cells after synthesis                       20,007               4,866
placed cells, without fill                  23,707               10,365
of which clock tree and chain cells         570                  421
of which hold cells                         203                  1,052
standard cell area (um2)                    378,310              228,580
macros (area, um2)                          3 SRAMs (450,307)    4 SRAMs, 4 strips (5,221,237)
utilization of the core, with macros        67.9 %               81.7 %
utilization outside macros                  49.1 %               15.8 %
global route overflow                       0                    0
router violations                           0                    0
antenna violations                          0                    0
signal wire (m) / vias                      1.76 / 183,509       0.89 / 80,824
setup WNS slow / fast, flow (ns)            +0.620 / +2.748      +2.045 / +3.729
hold WNS slow / fast, flow (ns)             +0.109 / +0.064      +0.223 / +0.082
TNS setup and hold                          0                    0
=========================================== ==================== ====================

The global routes of the strip pass 1,754 gcell edges over their adjusted capacity, all with free
tracks; the top has 7 such edges. The flow's figures come from its own extraction with the
platform's rules.

The sign-off's slack and electrical checks passed on both routed levels:

::

    bin_slice  PASS electrical 19 of 19, PASS slack 42 of 42
               setup_slack_ns=0.3644 hold_slack_ns=0.071319
               setup slow 0.364, typ 2.154, fast 2.841; hold slow 0.162, typ 0.111, fast 0.071
    hawkfish   PASS electrical 19 of 19, PASS slack 42 of 42
               setup_slack_ns=2.0578 hold_slack_ns=0.083386
               note: timed by the project's Liberty views as given, not flat: bin_slice

The strip's setup slack is 0.26 ns below the flow's. Its worst path runs from a ``ctl_beat``
delay register at the west end through weak cells on long wires to a lane sum register; the
sign-off times the slow corner with maximum wire RC, some 11 % above the flow's extraction, and
the two loads on that path read 167 and 148 fF against the flow's 150 and 134 fF.

Not run
-------

DRC and LVS of the GDS, the power grid and IR drop, flat timing across both levels, the stricter
antenna deck on the top's GDS, and equivalence of the top's routed netlist. The top is timed with
the strip's views from its routed database. The strip's routed netlist was proved equal to the RTL
once by hand, with the job of ``make equivalence`` (EQUIVALENT, 22 s, 31,893 fill cells dropped and
157 diodes let off); no make target runs that proof yet.
