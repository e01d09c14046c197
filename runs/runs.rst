Runs
====

Each row is a run that decided something. Slack is at the slow corner (1.08 V, 125 C) unless the
fast one is named, in ns; hold is the worst hold slack of both corners. "Flow" figures come from
the layout tool's own extraction, "sign-off" figures from the sign-off command. Overflow is the
global route's, DRC the router's violation count (the sign-off's markers in the fill rows). Area is the
standard-cell area without fill.

========================  =========  ==============  ==========  =========  ==========  ========  =====  ============  ====================================
run                       level      stage reached   WNS         TNS        hold        overflow  DRC    area (um2)    record
========================  =========  ==============  ==========  =========  ==========  ========  =====  ============  ====================================
lanes 2 and 4             both       synthesis       +0.25       0          -           -         -      -             lane_count.rst
first placement, L = 2    bin_slice  placement       +0.552      0          -           -         -      256,110       placement_first.rst
first placement, L = 2    hawkfish   placement       +1.164      0          -           -         -      213,377       placement_first.rst
CI flow, L = 2            bin_slice  global place    -           -          -           -         -      249,034       ci_flow.rst
early constraints         both       global place    -           -          -           -         -      -             early_constraints.rst
tree in lanes region      bin_slice  clock tree      +0.51       0          -           -         -      -             clock_trees.rst
first route, L = 4        bin_slice  route (flow)    +0.620      0          +0.064      0         0      378,310       routing_first.rst
first route, L = 4        hawkfish   route (flow)    +2.045      0          +0.082      0         0      228,580       routing_first.rst
sign-off 1, L = 4         bin_slice  sign-off FAIL   +0.364      0          +0.071      0         0      378,310       signoff_bin_slice.rst
sign-off 2, L = 4         bin_slice  sign-off PASS   +0.364      0          +0.071      0         0      378,310       signoff_bin_slice.rst
sign-off 1, L = 4         hawkfish   sign-off PASS   +2.058      0          +0.083      0         0      228,580       signoff_hawkfish.rst
flat timing, L = 4        both       GDS             +0.331      0          +0.051      -         -      -             flat_timing.rst
clean make signoff        both       sign-off PASS   +0.331      0          +0.051      0         0      -             signoff_clean.rst
outline, Metal3 0.5       bin_slice  global repair   -0.591      -12.6      +0.082      0         -      -             closure_outline.rst
outline, two rounds       bin_slice  route (flow)    +0.720      0          +0.062      0         0      -             closure_outline.rst
strip on row grid         bin_slice  global repair   -1.803      -          +0.059      0         -      -             closure_outline.rst
Metal3 0.35               bin_slice  route (flow)    +0.712      0          +0.056      0         0      379,551       closure_outline.rst
AXI level with copies     hawkfish   route (flow)    +1.257      0          +0.038      0         0      -             closure_outline.rst
AXI level, outputs late   hawkfish   route (flow)    +1.184      0          +0.026      0         0      -             closure_outline.rst
AXI 0.03 ns later         hawkfish   route (flow)    +1.083      0          -0.072      0         0      -             closure_outline.rst
post-route hold repair    hawkfish   route (flow)    +1.083      0          +0.032      0         0      216,003       closure_outline.rst
sign-off, 3.60 x 1.80     bin_slice  sign-off PASS   +0.758      0          +0.036      0         0      379,551       closure_outline.rst
sign-off, 3.60 x 1.80     hawkfish   sign-off PASS   +1.155      0          +0.038      0         0      216,003       closure_outline.rst
flat, 3.60 x 1.80         both       GDS             +0.712      0          +0.043      -         -      -             closure_outline.rst
release, clean --release  both       sign-off PASS   +0.758      0          +0.036      0         0      -             release.rst
kit deck, top GDS         hawkfish   DRC             -           -          -           -         2,168  -             release.rst
gated, three look-aheads  bin_slice  route (flow)    +0.530      0          +0.078      0         0      -             power_recovery.rst
look-ahead one gate       bin_slice  route (flow)    +0.459      0          +0.067      0         0      -             power_recovery.rst
ties within 60 um         bin_slice  route (flow)    +0.405      0          +0.073      0         0      376,708       power_recovery.rst
ties within 60 um         hawkfish   route (flow)    +1.834      0          +0.031      0         0      216,717       power_recovery.rst
sign-off 1.1, run 1       bin_slice  sign-off FAIL   +0.400      0          +0.074      0         0      376,708       power_recovery.rst
sign-off 1.1, run 2       bin_slice  sign-off PASS   +0.400      0          +0.074      0         0      376,708       power_recovery.rst
sign-off 1.1              hawkfish   sign-off PASS   +1.912      0          +0.038      0         0      216,717       power_recovery.rst
flat 1.1                  both       GDS             +0.405      0          +0.035      -         -      -             power_recovery.rst
release 1.1, --release    both       sign-off PASS   +0.400      0          +0.074      0         0      -             power_recovery.rst
sign-off 1.2, spares      bin_slice  sign-off PASS   +0.647      0          +0.062      0         0      387,276       late_changes.rst
sign-off 1.2, spares      hawkfish   sign-off PASS   +1.785      0          +0.028      0         0      228,685       late_changes.rst
flat 1.2                  both       GDS             +0.666      0          +0.014      -         -      -             late_changes.rst
ECO round, sign-off RC    bin_slice  slack checks    +0.647      0          +0.062      -         -      -             late_changes.rst
ECO round, sign-off RC    hawkfish   slack checks    +1.785      0          +0.042      -         -      -             late_changes.rst
kit deck, top GDS 1.2     hawkfish   DRC             -           -          -           -         2,158  -             late_changes.rst
release 1.2, --release    both       sign-off PASS   +0.647      0          +0.062      0         0      -             release_1_2.rst
ECO 1, spare inverter     hawkfish   route (flow)    +1.804      0          +0.031      0         0      228,685       eco1.rst
ECO 1, spare NAND2        hawkfish   route (flow)    +1.804      0          +0.031      0         0      228,685       eco1.rst
sign-off 1.3, ECO 1       hawkfish   sign-off PASS   +1.785      0          +0.028      0         0      228,685       eco1.rst
flat 1.3, ECO'd top       both       GDS             +0.666      0          +0.014      -         -      -             eco1.rst
release 1.3, --release    all three  sign-off PASS   +1.785      0          +0.028      0         0      -             release_1_3.rst
fill 10, drc and lvs      bin_slice  sign-off FAIL   -           -          -           -         67     387,276       fill.rst
fill 12, drc and lvs      bin_slice  sign-off PASS   -           -          -           -         0      387,276       fill.rst
fill 12, drc and lvs      hawkfish   sign-off PASS   -           -          -           -         0      228,685       fill.rst
fill 10, timing estimate  hawkfish   fill timing     +1.692      0          -0.175      -         -      -             fill.rst
fill 12, timing estimate  all three  fill timing     +0.174      0          +0.022      -         -      -             fill.rst
release 1.4, --release    all three  sign-off PASS   +1.785      0          +0.028      0         0      -             release_1_4.rst
125 MHz strip 1           bin_slice  routed          +0.268      0          +0.085      -         0      -             speed_grade.rst
125 MHz strip 3           bin_slice  sign-off PASS   +0.425      0          +0.045      -         0      387,037       speed_grade.rst
125 MHz top 1             hawkfish   sign-off FAIL   +0.511      0          +0.005      -         0      227,550       speed_grade.rst
125 MHz top 3             hawkfish   routed          +0.522      0          +0.034      -         0      -             speed_grade.rst
125 MHz top 4             hawkfish   sign-off PASS   +0.511      0          +0.005      -         0      226,283       speed_grade.rst
release 1.5, --release    all five   sign-off PASS   +0.425      0          +0.005      0         0      -             release_1_5.rst
reset tops 1, base        hawkfish   route (flow)    +1.438      0          +0.031      0         0      -             clocked_resets.rst
reset tops 2, 125 MHz     hawkfish   route FAIL      +0.505      0          +0.022      0         1      -             clocked_resets.rst
reset tops 3, base        hawkfish   sign-off PASS   +1.708      0          +0.043      0         0      224,675       clocked_resets.rst
reset tops 4, base        hawkfish   sign-off PASS   +1.708      0          +0.032      0         0      224,349       clocked_resets.rst
reset tops 3, 125 MHz     hawkfish   sign-off PASS   +1.276      0          +0.027      0         0      230,607       clocked_resets.rst
flat 1.6, base            both       GDS             +0.666      0          +0.036      -         -      -             clocked_resets.rst
flat 1.6, 125 MHz         both       GDS             +0.399      0          +0.009      -         -      -             clocked_resets.rst
whole tops, base          hawkfish   sign-off PASS   +1.509      0          +0.032      0         0      228,426       whole_at_reset.rst
whole tops, 125 MHz       hawkfish   sign-off PASS   +0.813      0          +0.034      0         0      225,940       whole_at_reset.rst
flat 1.7, base            both       GDS             +0.666      0          +0.044      -         -      -             whole_at_reset.rst
flat 1.7, 125 MHz         both       GDS             +0.399      0          +0.034      -         -      -             whole_at_reset.rst
events 1, base            hawkfish   sign-off FAIL   -           -          -           0         0      -             events_at_reset.rst
events 2, base            hawkfish   sign-off FAIL   -           -          -           0         0      -             events_at_reset.rst
events 3, base            hawkfish   sign-off PASS   +1.634      0          +0.037      0         0      227,896       events_at_reset.rst
events 3, 125 MHz         hawkfish   sign-off PASS   +1.120      0          +0.025      0         0      228,349       events_at_reset.rst
flat 1.8, base            both       GDS             +0.666      0          +0.041      -         -      -             events_at_reset.rst
flat 1.8, 125 MHz         both       GDS             +0.399      0          +0.028      -         -      -             events_at_reset.rst
========================  =========  ==============  ==========  =========  ==========  ========  =====  ============  ====================================
