Runs
====

Each row is a run that decided something. Slack is at the slow corner (1.08 V, 125 C) unless the
fast one is named, in ns; hold is the worst hold slack of both corners. "Flow" figures come from
the layout tool's own extraction, "sign-off" figures from the sign-off command. Overflow is the
global route's, DRC the router's violation count. Area is the standard-cell area without fill.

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
========================  =========  ==============  ==========  =========  ==========  ========  =====  ============  ====================================
