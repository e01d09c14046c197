Flat timing across both levels
==============================

``make flat-timing`` reads the top's routed netlist and the strip's once for each of its four
placements, links them flat, and reads the top's parasitics and, with ``-path``, the strip's for
each placement. The flow's extraction uses the platform's one nominal RC model; the slow corner
takes its capacitance times 1.12 (max RC) and the fast corner times 0.88 (min RC), as the
sign-off does for this rules file. The functional SDC is read with the clocks propagated. The
run takes 10 to 20 s on four threads.

::

    flat setup at slow: worst slack 0.331 ns, total negative slack 0.000 ns,
        from g_slice[2].u_slice/ctl_beat_delay[65]$_DFF_P_/Q to g_slice[2].u_slice/gen_lane[1].u_lane.sum_02[10]$_DFF_P_/D
    flat hold at fast: worst slack 0.051 ns, total negative slack 0.000 ns,
        from g_slice[0].u_slice/u_hist_buffer.gen_assembly[2].slot_bins[7]$_DFF_P_/Q to .../u_macro/A_DIN[55]
    FLAT TIMING PASS

==================================  ==========  ==========
worst slack (ns)                    slow        fast
==================================  ==========  ==========
setup, whole design                 +0.331      +3.738
hold, whole design                  +0.141      +0.051
==================================  ==========  ==========

===========================  ========  ========  ========  ========
boundary paths (ns), q       0         1         2         3
===========================  ========  ========  ========  ========
setup into a strip, slow     +2.714    +2.973    +3.515    +3.053
hold into a strip, fast      +0.268    +0.308    +0.313    +0.313
setup out of a strip, slow   +4.638    +4.648    +4.665    +4.606
hold out of a strip, fast    +0.669    +0.643    +0.648    +0.660
===========================  ========  ========  ========  ========

The worst setup path into a strip is the reset recovery from the core synchronizer to the
strips' kernel registers; the worst hold paths into a strip end at its ``win_col``,
``hist_addr`` and ``cfg_data`` input registers, which are clocked 0.10 to 0.20 ns after the top's
registers that launch them. Registers of the top see the clock at 2.22 to 2.52 ns at the slow
corner and 0.87 to 1.00 ns at the fast one; the strips' registers at 2.20 to 2.49 ns and 0.92 to
1.00 ns.

Flat, the strip's worst setup path (+0.331 ns) is 33 ps worse than in the strip's own sign-off
(+0.364 ns), and its worst hold path 20 ps worse (+0.051 against +0.071 ns): the strip's
SRAM data pins hold by the smallest margin.

The check fails on negative slack, on a net without parasitics and on an unread file.
``make flat-timing-fault`` shows both faults: 1 ns more setup uncertainty (as a 7.68 ns period)
gives negative setup slack, and strip parasitics that lack one net stop the run.

Scan and latency
----------------

``make scan-check`` shifts 64 bits through each of the twelve chains of the routed netlists:
chains 0 to 7 hold 1,429 flip-flops each (two in each strip), 8 and 9 hold 575, 10 holds 102 and
11 (the AXI domain) 811; none was wrong or unknown. A netlist copy with chain 10 cut halfway
fails on that chain alone (``make scan-check-fault``).

``make latency-netlist`` runs the workload on the RTL and on the routed netlists: every slice's
bins leave 34 cycles after two line periods, in RTL and netlist alike.
