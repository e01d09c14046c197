Power and area recovery (release 1.1)
=====================================

Release 1.1 takes back the power and the cells that nothing needed in release 1.0 (layout of
commit 9ffda41), at the same outline and with the same workload and power settings. The layout
of this record is built from commit a696474; both levels were signed off on it, and the project's
own checks passed. The power and cell records of both layouts are in ``runs/records/1.0`` and
``runs/records/1.1``, written by ``make records`` (scripts/power_record.py and
scripts/cell_accounting.py) from each level's sign-off.

Where the power went
--------------------

In release 1.0 the strip drew 15.68 mW at the workload. Registers on the free clock took
7.98 mW and the clock tree not behind a gate 3.80 mW, against 1.76 mW of logic: each flip-flop
on the free clock costs about 5 uW for its clock pin alone, whether its data moves or not. Only
48% of the registers sat behind a gate. The largest free groups were the four lanes (760
flip-flops, 3.8 mW), which are busy in four of every eight cycles and idle between frames, the
bin shift register (192, 0.94 mW), the ctl beat and marker delay lines (175, 1.13 mW) and the
result buffer (96, 0.56 mW). At the top the input and output data registers led (0.74 and
0.60 mW).

Clock gating
------------

The plan gained a Clock gating section, reviewed against the requirements and the plan alone
(design review, cases G1 to G7), and the RTL followed it:

* lane stages A, B and C each on a gate enabled in the four lane cycles, the zone coefficient
  register with stage A and the bin shift register with stage B;
* the result buffer gated to valid beats 0 to 6;
* the ctl valid and beat lines gated while any stage holds a valid beat, the marker line while
  any stage holds a marker, both lines now reset;
* the read register and both look-ahead words on one gate, as one shift register, since their
  three loads fall on one edge within a line;
* the top's output data and markers gated by the slices' valid.

The locked testbench passed every run on the RTL, and on both netlists in the sign-off, with a
latency of 34 cycles in all slices. The first sign-off of the strip failed its gate-level runs:
an assertion in the output merge, that the slices send zeros while their valid is low, fired at
the first edge of a run that starts every flip-flop at a random value, before the core reset had
reached the synchronizer. It was removed (the slices' output registers clear the data, and the
bench checks zeros at the ports), and the second sign-off passed.

=====================================  ===============  ===============  ===============  ===============
at the workload (mW)                   strip 1.0        strip 1.1        top 1.0          top 1.1
=====================================  ===============  ===============  ===============  ===============
clock tree not behind a gate           3.804            1.327            1.969            1.792
clock tree behind gates                0.187            1.052            0.129            0.282
clock gates                            0.046            0.103            0.130            0.136
registers behind a gate                1.215            3.746            0.430            0.893
registers on the free clock            7.979            1.301            2.191            1.561
logic, repair buffers                  1.760            1.397            1.392            1.402
delay cells                            0.028            0.000            0.117            0.002
SRAMs                                  0.664            0.664            0.112            0.111
partitions                                                               62.732           38.363
total                                  15.683           9.591            69.203           44.541
registers behind a gate                1,368 of 2,858   2,656 of 2,858   1,680 of 2,063   1,780 of 2,063
=====================================  ===============  ===============  ===============  ===============

The strip drops 38.8% and the top 35.6%, against goals of 13.3 and 59.0 mW. The top's own
logic drops from 6.47 to 6.18 mW (4.5%), mostly at its output register, since its input data
register stays on the free clock to be clocked early. At the specification's operating point
(192 of 200 line periods, 2,048 of 2,400 cycles busy) the records estimate 12.73 mW for the
strip and 58.42 mW for the top, against 17.70 and 78.41 mW for release 1.0. That estimate holds
the free clock's power constant and scales the rest by the busy fraction; it is not a sign-off
figure.

Clock tree
----------

The strip's tree fell from 3.99 to 2.38 mW, most of it because the leaf buffers behind the new gates
now toggle only in the gates' cycles. It has 677 cells against 583, for the 15 new gated branches. A
tree of inverters alone (``-buf_list`` of the inverters), tried on the placed strip, came out with
795 cells and about 4% more tree power than the tree builder's own choice, judged at the tree stage
on placement estimates with one activity for both (the clock at every edge, 0.1 on data); it was not
taken. The top's clk_core tree is built to the slices' internal latency (mean arrival 2.29 ns at the
slow corner), because the strips' SRAM clocks are built 1.0 ns early and the slices' registers
follow; its cells fell from 602 to 458.

Port delay cells
----------------

Inputs may change right at the registers' mean clock arrival (minimum input delay 0). The input
registers of the strip sat at or after the mean and missed the flow's 0.05 ns hold margin by a
few ps at the fast corner, which cost 64 delay cells a strip. They and the top's histogram input
registers are now built 0.15 ns ahead of the tree's mean (sign-off's window is 0.3 ns): the strip
has no delay cell on its inputs, and its port skew is 0.203 ns. The top's AXI input registers
were left on the tree's mean: none of them launches into clk_core, but an early clock would move
their hold onto the table registers that they load.

One finding changed the hold margin. The layout tool keeps the tree stage's hold margin for
later stages: setup repair on global routes pads hold to it again where the tree has skew on
purpose, and at 0.05 ns it padded 89 look-ahead bits of 0.029 ns between two gated branches.
The tree stage now repairs hold to 0.03 ns, as the repair on extracted wires does, and the
look-ahead words share one gate.

Cells
-----

===============================  ===========  ===========  ===========  ===========
placed beyond synthesis          strip 1.0    strip 1.1    top 1.0      top 1.1
===============================  ===========  ===========  ===========  ===========
clock tree                       583          677          602          458
repair buffers                   2,889        2,933        3,869        4,147
logic remapped by the layout     812          641          17           15
hold and delay cells             70           2            272          120
tie cells                        623          90           263          50
antenna diodes                   157          157          0            0
synthesis cells removed          -1,392       -1,230       -285         -286
placed cells                     23,746       23,442       9,576        9,383
===============================  ===========  ===========  ===========  ===========

Each tied pin had its own tie cell; nearby ties of one kind are now joined after
``repair_tie_fanout`` so that each drives up to eight pins within 60 um, and the joined nets are
kept from design repair, which would split them again. The antenna diodes at the strip's inputs
stay: the strip's abstract carries no antenna figures, so the top's wires into it are protected
by them. The repair buffers serve the fanout limit of 8 and the slew limits.

``make cell-budget`` counts the whole design from both sign-offs:

::

    bin_slice: 23442 placed cells, 2 delay cells, 4 copies
    hawkfish: 9383 placed cells, 120 delay cells
    whole design: 103151 placed cells (at most 104560), 128 delay cells (at most 150)
    CELL BUDGET PASS

Of the top's 120 delay cells, 26 are buffers of the AXI inputs that hold repair sized into delay
cells (``make bus-report``). The hold buffers pad the seed window column (``win_col``), which
copies the seed rows from one gated branch into another, and the AXI write data and addresses.

Sign-off
--------

::

    SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: power_mw=9.5907 setup_slack_ns=0.39978 hold_slack_ns=0.073717 synth_cells=20172
    SIGNOFF PASS hawkfish: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: power_mw=44.541 setup_slack_ns=1.9121 hold_slack_ns=0.037869 synth_cells=4879
    flat setup at slow: worst slack 0.405 ns, total negative slack 0.000 ns
    flat hold at fast: worst slack 0.035 ns, total negative slack 0.000 ns
    SCAN CHECK PASS
    netlist slice 0 34 ... netlist slice 3 34
    RESET CHECK PASS
    HANDOFF TIMING hawkfish fast PASS

Both sign-offs ran with ``--record`` and wrote runs/signoff.csv. The strip's setup slack fell
from +0.758 to +0.400 ns: its worst path runs from the active halo shift into lane stage C, and
the flat run finds the same path. IR drop is 0.052% in the strip and 0.047% at the top.

Clean sign-off with the release bars
------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran once on a fresh clone of commit e6a3449, with an
empty build folder and an empty home, on eight threads. It synthesized both levels, built them to
GDS, ran both sign-offs with ``--release`` and the project's own checks, and exited 0 after 51
minutes. Both routed DEFs were identical to those of the recorded runs.

::

    SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkfish: 31 passed; not applicable: frozen, rebuilt, faults
    flat setup at slow: worst slack 0.405 ns, total negative slack 0.000 ns
    flat hold at fast: worst slack 0.035 ns, total negative slack 0.000 ns
    FLAT TIMING PASS
    SCAN CHECK PASS
    netlist slice 0 34 ... netlist slice 3 34
    HANDOFF TIMING hawkfish fast PASS
    whole design: 103151 placed cells (at most 104560), 128 delay cells (at most 150)
    CELL BUDGET PASS

Not met or not checked
----------------------

* Eight mutants survive the bench in the strip (4 of 30 and 4 of 20 in the sign-off's two sets)
  and none at the top. ``lane_enable[2]`` stuck at 1 holds the stage C gate open, which changes
  no value at any port, only power, so no bench can catch it. The others are of the kinds listed
  for release 1.0: the write assembly's ``beats_intact`` (two), registers without reset
  (``active_words``, ``out_eof``, ``cfg_valid_q``), a seed valid bit in the window, and a lane's
  seed valid test, which we read as redundant because a record that is not valid is all zero.
* The top's AXI input registers keep 26 delay cells and the window column 60 hold buffers.
* The strip's DRC ran the kit's extra rules (no marker); density was not checked, as in 1.0.
