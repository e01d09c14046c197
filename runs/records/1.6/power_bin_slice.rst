.. Written by scripts/power_record.py from the sign-off's power run.

Power record of bin_slice
=========================

:report: build/signoff/bin_slice/report.json (power_mw 10.422, workload_ns 498915.55)
:power: build/signoff/bin_slice/power/instances.tsv, build/signoff/bin_slice/power/clocks.log
:activity: build/signoff/bin_slice/activity/activity.tcl
:layout: build/bin_slice/final.def (as listed in report.json)
:sign-off groups: clock 3.075 mW, sequential 5.217 mW, combinational 1.465 mW, macro 0.665 mW

Power by class
--------------

====================================  =====  ======
class                                 cells      mW
====================================  =====  ======
clock tree not behind a gate            136   1.908
clock tree behind gates                 568   1.068
clock gates                              35   0.100
registers behind a gate                2656   3.743
registers on the free clock             202   1.246
combinational (incl. repair buffers)  19849   1.464
delay cells                               4   0.000
spare cells                             414   0.228
SRAMs                                     3   0.665
other                                   247   0.000
fillers                               31675   0.000
total                                 55789  10.422
====================================  =====  ======

Other holds ``sg13g2_antennanp`` (157), ``sg13g2_tiehi`` (36), ``sg13g2_tielo`` (54).
The total is +0.000 % from report.json power_mw (10.422 mW).

Power by unit (mW)
------------------

============================  =========  ==========  =====  ==========  =========  =====  =====  ======  =====  =====  ======
unit                          free tree  gated tree  gates  gated regs  free regs  logic  delay  spares  SRAMs  other   total
============================  =========  ==========  =====  ==========  =========  =====  =====  ======  =====  =====  ======
bin_slice (own logic)             0.622       0.167  0.000       0.763      1.151  1.143  0.000   0.228  0.000  0.000   4.075
u_hist_buffer                     0.257       0.185  0.027       1.333      0.095  0.050  0.000   0.000  0.665  0.000   2.611
clock tree                        0.967       0.000  0.000       0.000      0.000  0.000  0.000   0.000  0.000  0.000   0.967
gen_lane[0].u_lane                0.012       0.145  0.011       0.315      0.000  0.076  0.000   0.000  0.000  0.000   0.558
gen_lane[2].u_lane                0.002       0.141  0.012       0.308      0.000  0.057  0.000   0.000  0.000  0.000   0.521
gen_lane[3].u_lane                0.000       0.140  0.010       0.295      0.000  0.071  0.000   0.000  0.000  0.000   0.516
gen_lane[1].u_lane                0.000       0.137  0.011       0.315      0.000  0.048  0.000   0.000  0.000  0.000   0.511
u_window                          0.009       0.088  0.003       0.299      0.000  0.000  0.000   0.000  0.000  0.000   0.399
u_kernel                          0.039       0.065  0.017       0.114      0.000  0.019  0.000   0.000  0.000  0.000   0.255
gen_four_lanes.u_result_gate      0.000       0.000  0.004       0.000      0.000  0.000  0.000   0.000  0.000  0.000   0.004
u_line_gate                       0.000       0.000  0.003       0.000      0.000  0.000  0.000   0.000  0.000  0.000   0.003
u_marker_gate                     0.000       0.000  0.002       0.000      0.000  0.000  0.000   0.000  0.000  0.000   0.002
total                             1.908       1.068  0.100       3.743      1.246  1.464  0.000   0.228  0.665  0.000  10.422
============================  =========  ==========  =====  ==========  =========  =====  =====  ======  =====  =====  ======

A unit is the hierarchy down to its first module instance (a name that begins ``u_``). Clock tree cells count under the unit whose registers they drive, or under ``clock tree`` where they drive those of more than one unit or none.

Register groups above 0.02 mW
-----------------------------

=======================================  =====  =====  ========================================================
register                                 count     mW  clock gate
=======================================  =====  =====  ========================================================
u_hist_buffer.gen_assembly[*].slot_bins    192  0.527  u_hist_buffer.gen_assembly[*].u_slot_gate.u_gate
u_hist_buffer.pair_shift                   192  0.429  u_hist_buffer.u_pair_gate.u_gate
ctl_beat_delay                              75  0.402  free, u_line_gate.u_gate
win_col_q                                   80  0.391  free
gen_four_lanes.result_pairs                 96  0.332  gen_four_lanes.u_result_gate.u_gate
u_window.seed_fields                       375  0.280  u_window.u_window_gate.u_gate
hist_bins_q                                 24  0.280  free
gen_lane[*].u_lane.corrected                48  0.194  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
out_bins                                    24  0.186  free
u_hist_buffer.read_word                    192  0.130  u_hist_buffer.u_lookahead_gate.u_gate
u_hist_buffer.lookahead2_word              192  0.125  u_hist_buffer.u_lookahead_gate.u_gate
u_hist_buffer.lookahead1_word              192  0.122  u_hist_buffer.u_lookahead_gate.u_gate
gen_lane[*].u_lane.product_12               80  0.116  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.product_01               76  0.112  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.product_22               76  0.111  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.product_02               76  0.110  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.product_11               76  0.110  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
u_kernel.coefficients                       48  0.110  u_kernel.u_coefficient_gate.u_gate
gen_lane[*].u_lane.product_00               68  0.098  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
cfg_data_q                                  16  0.080  free
gen_lane[*].u_lane.sum_12                   48  0.072  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.sum_02                   44  0.067  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.sum_01                   44  0.065  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.sum_11                   44  0.065  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.sum_22                   44  0.064  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
ctl_valid_delay                             25  0.059  free, u_line_gate.u_gate
gen_lane[*].u_lane.sum_00                   36  0.052  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
u_hist_buffer.sram_address                   9  0.036  free
hist_addr_q                                  9  0.036  free
hist_beat_q                                  3  0.036  free
u_hist_buffer.next_column                    8  0.033  free
cfg_addr_q                                   6  0.032  free
ctl_marker_delay                           100  0.028  free, u_marker_gate.u_gate
=======================================  =====  =====  ========================================================

Registers behind a gate
-----------------------

===================  =====  =============  ====
measure                all  behind a gate     %
===================  =====  =============  ====
registers             2858           2656  92.9
register power (mW)  4.989          3.743  75.0
===================  =====  =============  ====

Clock gates
-----------

========================================================  =====  =========  ===========  ========  ========  ==========  ============
gate                                                      gates  registers  enable duty  GCLK/CLK  gates mW  subtree mW  registers mW
========================================================  =====  =========  ===========  ========  ========  ==========  ============
gen_four_lanes.u_result_gate.u_gate                           1         96       0.4988    0.4988     0.004       0.077         0.332
gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate     12        760       0.2850    0.2850     0.043       0.563         1.234
u_hist_buffer.gen_assembly[*].u_slot_gate.u_gate              8        192       0.0713    0.0713     0.021       0.020         0.527
u_hist_buffer.u_lookahead_gate.u_gate                         1        576       0.0718    0.0718     0.003       0.076         0.377
u_hist_buffer.u_pair_gate.u_gate                              1        192       0.2850    0.2850     0.003       0.089         0.429
u_kernel.gen_staged_word[*].u_word_gate.u_gate                6         96       0.0001    0.0001     0.010       0.000         0.003
u_kernel.u_active_gate.u_gate                                 1        100       0.0001    0.0001     0.002       0.000         0.002
u_kernel.u_coefficient_gate.u_gate                            1         48       0.2850    0.2850     0.003       0.065         0.110
u_kernel.u_shift_gate.u_gate                                  1          4       0.0001    0.0001     0.002       0.000         0.000
u_line_gate.u_gate                                            1         96       0.5768    0.5768     0.003       0.088         0.423
u_marker_gate.u_gate                                          1         96       0.0139    0.0139     0.002       0.002         0.008
u_window.u_window_gate.u_gate                                 1        400       0.1167    0.1167     0.003       0.088         0.299
========================================================  =====  =========  ===========  ========  ========  ==========  ============

GCLK/CLK is the highest transition rate at a gated clock over that at the gate's clock input.

Estimate at the operating point
-------------------------------

This is an estimate, not a sign-off figure. At the specification's operating point the processing is busy for 0.8192 of the cycles (192 of 200 line periods, each with 2,048 of 2,400 cycles busy), and in the workload for 0.5701, the duty of ``ctl_valid``. Power that is clocked every cycle whatever the data is held constant. That is the clock tree not behind a gate, the clock gate cells, and the clock-only power of each register on the free clock, taken as the lowest internal power among free registers of the same cell and clock whose D pin never toggles in the workload. All other power is scaled by 1.4370, the ratio of the two busy fractions. The clock-only power of ``sg13g2_sdfrbpq_1`` on ``clk`` is 4.980 uW, the lowest of 1 such registers. The clock-only power of ``sg13g2_sdfrbpq_2`` on ``clk`` is 5.049 uW, the lowest of 2 such registers.

====================================  ===========  ===========  ===========
class                                 workload mW  constant mW  estimate mW
====================================  ===========  ===========  ===========
clock tree not behind a gate                1.908        1.908        1.908
clock tree behind gates                     1.068        0.000        1.535
clock gates                                 0.100        0.100        0.100
registers behind a gate                     3.743        0.000        5.378
registers on the free clock                 1.246        0.969        1.367
combinational (incl. repair buffers)        1.464        0.000        2.104
delay cells                                 0.000        0.000        0.001
spare cells                                 0.228        0.000        0.328
SRAMs                                       0.665        0.000        0.956
other                                       0.000        0.000        0.000
total                                      10.422        2.976       13.675
====================================  ===========  ===========  ===========

