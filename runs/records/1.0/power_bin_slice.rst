.. Written by scripts/power_record.py from the sign-off's power run.

Power record of bin_slice
=========================

:report: build/signoff/bin_slice/report.json (power_mw 15.683, workload_ns 498915.55)
:power: build/signoff/bin_slice/power/instances.tsv, build/signoff/bin_slice/power/clocks.log
:activity: build/signoff/bin_slice/activity/activity.tcl
:layout: build/bin_slice/final.def (as listed in report.json)
:sign-off groups: clock 4.037 mW, sequential 9.194 mW, combinational 1.788 mW, macro 0.664 mW

Power by class
--------------

====================================  =====  ======
class                                 cells      mW
====================================  =====  ======
clock tree not behind a gate            293   3.804
clock tree behind gates                 290   0.187
clock gates                              20   0.046
registers behind a gate                1368   1.215
registers on the free clock            1490   7.979
combinational (incl. repair buffers)  19455   1.760
delay cells                              50   0.028
SRAMs                                     3   0.664
other                                   780   0.000
fillers                               31810   0.000
total                                 55559  15.683
====================================  =====  ======

Other holds ``sg13g2_antennanp`` (157), ``sg13g2_tiehi`` (197), ``sg13g2_tielo`` (426).
The total is +0.000 % from report.json power_mw (15.683 mW).

Power by unit (mW)
------------------

=====================  =========  ==========  =====  ==========  =========  =====  =====  =====  =====  ======
unit                   free tree  gated tree  gates  gated regs  free regs  logic  delay  SRAMs  other   total
=====================  =========  ==========  =====  ==========  =========  =====  =====  =====  =====  ======
bin_slice (own logic)      0.617       0.000  0.000       0.000      2.878  1.300  0.028  0.000  0.000   4.823
u_hist_buffer              0.309       0.096  0.028       0.909      1.033  0.056  0.000  0.664  0.000   3.095
clock tree                 2.486       0.000  0.000       0.000      0.000  0.000  0.000  0.000  0.000   2.486
gen_lane[2].u_lane         0.111       0.000  0.000       0.000      0.956  0.095  0.000  0.000  0.000   1.162
gen_lane[3].u_lane         0.094       0.000  0.000       0.000      0.962  0.104  0.000  0.000  0.000   1.161
gen_lane[1].u_lane         0.124       0.000  0.000       0.000      0.955  0.070  0.000  0.000  0.000   1.150
gen_lane[0].u_lane         0.035       0.000  0.000       0.000      0.957  0.118  0.000  0.000  0.000   1.110
u_window                   0.018       0.092  0.003       0.301      0.000  0.000  0.000  0.000  0.000   0.414
u_kernel                   0.011       0.000  0.014       0.005      0.237  0.017  0.000  0.000  0.000   0.284
total                      3.804       0.187  0.046       1.215      7.979  1.760  0.028  0.664  0.000  15.683
=====================  =========  ==========  =====  ==========  =========  =====  =====  =====  =====  ======

A unit is the hierarchy down to its first module instance (a name that begins ``u_``). Clock tree cells count under the unit whose registers they drive, or under ``clock tree`` where they drive those of more than one unit or none.

Register groups above 0.02 mW
-----------------------------

=======================================  =====  =====  ================================================
register                                 count     mW  clock gate
=======================================  =====  =====  ================================================
u_hist_buffer.pair_shift                   192  0.939  free
ctl_beat_delay                              75  0.608  free
gen_four_lanes.result_pairs                 96  0.557  free
u_hist_buffer.gen_assembly[*].slot_bins    192  0.532  u_hist_buffer.gen_assembly[*].u_slot_gate.u_gate
ctl_marker_delay                           100  0.520  free
gen_lane[*].u_lane.product_12               80  0.399  free
win_col_q                                   80  0.391  free
gen_lane[*].u_lane.product_11               76  0.379  free
gen_lane[*].u_lane.product_22               76  0.379  free
gen_lane[*].u_lane.product_02               76  0.377  free
gen_lane[*].u_lane.product_01               76  0.377  free
gen_lane[*].u_lane.product_00               68  0.339  free
gen_lane[*].u_lane.corrected                48  0.287  free
u_window.seed_fields                       375  0.282  u_window.u_window_gate.u_gate
hist_bins_q                                 24  0.281  free
gen_lane[*].u_lane.sum_12                   48  0.240  free
u_kernel.coefficients                       48  0.237  free
gen_lane[*].u_lane.sum_22                   44  0.220  free
gen_lane[*].u_lane.sum_01                   44  0.219  free
gen_lane[*].u_lane.sum_11                   44  0.218  free
gen_lane[*].u_lane.sum_02                   44  0.218  free
out_bins                                    24  0.179  free
gen_lane[*].u_lane.sum_00                   36  0.178  free
u_hist_buffer.read_word                    192  0.133  u_hist_buffer.u_read_gate.u_gate
u_hist_buffer.lookahead2_word              192  0.123  u_hist_buffer.u_lookahead2_gate.u_gate
u_hist_buffer.lookahead1_word              192  0.121  u_hist_buffer.u_lookahead1_gate.u_gate
ctl_valid_delay                             25  0.108  free
cfg_data_q                                  16  0.079  free
hist_addr_q                                  9  0.036  free
u_hist_buffer.sram_address                   9  0.036  free
hist_beat_q                                  3  0.036  free
u_hist_buffer.next_column                    8  0.033  free
cfg_addr_q                                   6  0.031  free
=======================================  =====  =====  ================================================

Registers behind a gate
-----------------------

===================  =====  =============  ====
measure                all  behind a gate     %
===================  =====  =============  ====
registers             2858           1368  47.9
register power (mW)  9.194          1.215  13.2
===================  =====  =============  ====

Clock gates
-----------

================================================  =====  =========  ===========  ========  ========  ==========  ============
gate                                              gates  registers  enable duty  GCLK/CLK  gates mW  subtree mW  registers mW
================================================  =====  =========  ===========  ========  ========  ==========  ============
u_hist_buffer.gen_assembly[*].u_slot_gate.u_gate      8        192       0.0713    0.0713     0.021       0.021         0.532
u_hist_buffer.u_lookahead1_gate.u_gate                1        192       0.0713    0.0713     0.002       0.026         0.121
u_hist_buffer.u_lookahead2_gate.u_gate                1        192       0.0713    0.0713     0.002       0.023         0.123
u_hist_buffer.u_read_gate.u_gate                      1        192       0.0713    0.0713     0.003       0.027         0.133
u_kernel.gen_staged_word[*].u_word_gate.u_gate        6         96       0.0001    0.0001     0.010       0.000         0.002
u_kernel.u_active_gate.u_gate                         1        100       0.0001    0.0001     0.002       0.000         0.003
u_kernel.u_shift_gate.u_gate                          1          4       0.0001    0.0001     0.002       0.000         0.000
u_window.u_window_gate.u_gate                         1        400       0.1167    0.1167     0.003       0.092         0.301
================================================  =====  =========  ===========  ========  ========  ==========  ============

GCLK/CLK is the highest transition rate at a gated clock over that at the gate's clock input.

Estimate at the operating point
-------------------------------

This is an estimate, not a sign-off figure. At the specification's operating point the processing is busy for 0.8192 of the cycles (192 of 200 line periods, each with 2,048 of 2,400 cycles busy), and in the workload for 0.5701, the duty of ``ctl_valid``. Power that is clocked every cycle whatever the data is held constant. That is the clock tree not behind a gate, the clock gate cells, and the clock-only power of each register on the free clock, taken as the lowest internal power among free registers of the same cell and clock whose D pin never toggles in the workload. All other power is scaled by 1.4370, the ratio of the two busy fractions. The clock-only power of ``sg13g2_sdfrbpq_1`` on ``clk`` is 4.924 uW, the lowest of 78 such registers. The clock-only power of ``sg13g2_sdfrbpq_2`` on ``clk`` is 5.153 uW, the lowest of 1 such registers.

====================================  ===========  ===========  ===========
class                                 workload mW  constant mW  estimate mW
====================================  ===========  ===========  ===========
clock tree not behind a gate                3.804        3.804        3.804
clock tree behind gates                     0.187        0.000        0.269
clock gates                                 0.046        0.046        0.046
registers behind a gate                     1.215        0.000        1.745
registers on the free clock                 7.979        7.227        8.308
combinational (incl. repair buffers)        1.760        0.000        2.529
delay cells                                 0.028        0.000        0.040
SRAMs                                       0.664        0.000        0.954
other                                       0.000        0.000        0.000
total                                      15.683       11.077       17.696
====================================  ===========  ===========  ===========

