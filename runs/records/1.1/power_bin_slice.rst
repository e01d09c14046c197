.. Written by scripts/power_record.py from the sign-off's power run.

Power record of bin_slice
=========================

:report: build/signoff/bin_slice/report.json (power_mw 9.591, workload_ns 498915.55)
:power: build/signoff/bin_slice/power/instances.tsv, build/signoff/bin_slice/power/clocks.log
:activity: build/signoff/bin_slice/activity/activity.tcl
:layout: build/bin_slice/final.def (as listed in report.json)
:sign-off groups: clock 2.482 mW, sequential 5.047 mW, combinational 1.398 mW, macro 0.664 mW

Power by class
--------------

====================================  =====  =====
class                                 cells     mW
====================================  =====  =====
clock tree not behind a gate             97  1.327
clock tree behind gates                 580  1.052
clock gates                              35  0.103
registers behind a gate                2656  3.746
registers on the free clock             202  1.301
combinational (incl. repair buffers)  19623  1.397
delay cells                               2  0.000
SRAMs                                     3  0.664
other                                   247  0.000
fillers                               32607  0.000
total                                 56052  9.591
====================================  =====  =====

Other holds ``sg13g2_antennanp`` (157), ``sg13g2_tiehi`` (36), ``sg13g2_tielo`` (54).
The total is -0.000 % from report.json power_mw (9.591 mW).

Power by unit (mW)
------------------

============================  =========  ==========  =====  ==========  =========  =====  =====  =====  =====  =====
unit                          free tree  gated tree  gates  gated regs  free regs  logic  delay  SRAMs  other  total
============================  =========  ==========  =====  ==========  =========  =====  =====  =====  =====  =====
bin_slice (own logic)             0.514       0.166  0.000       0.759      1.207  1.074  0.000  0.000  0.000  3.720
u_hist_buffer                     0.126       0.183  0.028       1.339      0.095  0.047  0.000  0.664  0.000  2.482
clock tree                        0.661       0.000  0.000       0.000      0.000  0.000  0.000  0.000  0.000  0.661
gen_lane[0].u_lane                0.000       0.140  0.011       0.315      0.000  0.076  0.000  0.000  0.000  0.541
gen_lane[1].u_lane                0.018       0.136  0.011       0.318      0.000  0.048  0.000  0.000  0.000  0.532
gen_lane[3].u_lane                0.000       0.141  0.011       0.295      0.000  0.074  0.000  0.000  0.000  0.521
gen_lane[2].u_lane                0.000       0.129  0.012       0.311      0.000  0.058  0.000  0.000  0.000  0.510
u_window                          0.000       0.090  0.003       0.299      0.000  0.000  0.000  0.000  0.000  0.392
u_kernel                          0.009       0.068  0.017       0.110      0.000  0.020  0.000  0.000  0.000  0.224
u_line_gate                       0.000       0.000  0.004       0.000      0.000  0.000  0.000  0.000  0.000  0.004
gen_four_lanes.u_result_gate      0.000       0.000  0.004       0.000      0.000  0.000  0.000  0.000  0.000  0.004
u_marker_gate                     0.000       0.000  0.002       0.000      0.000  0.000  0.000  0.000  0.000  0.002
total                             1.327       1.052  0.103       3.746      1.301  1.397  0.000  0.664  0.000  9.591
============================  =========  ==========  =====  ==========  =========  =====  =====  =====  =====  =====

A unit is the hierarchy down to its first module instance (a name that begins ``u_``). Clock tree cells count under the unit whose registers they drive, or under ``clock tree`` where they drive those of more than one unit or none.

Register groups above 0.02 mW
-----------------------------

=======================================  =====  =====  ========================================================
register                                 count     mW  clock gate
=======================================  =====  =====  ========================================================
u_hist_buffer.gen_assembly[*].slot_bins    192  0.529  u_hist_buffer.gen_assembly[*].u_slot_gate.u_gate
u_hist_buffer.pair_shift                   192  0.433  u_hist_buffer.u_pair_gate.u_gate
ctl_beat_delay                              75  0.397  free, u_line_gate.u_gate
win_col_q                                   80  0.392  free
gen_four_lanes.result_pairs                 96  0.331  gen_four_lanes.u_result_gate.u_gate
u_window.seed_fields                       375  0.280  u_window.u_window_gate.u_gate
hist_bins_q                                 24  0.275  free
out_bins                                    24  0.247  free
gen_lane[*].u_lane.corrected                48  0.198  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
u_hist_buffer.read_word                    192  0.130  u_hist_buffer.u_lookahead_gate.u_gate
u_hist_buffer.lookahead2_word              192  0.125  u_hist_buffer.u_lookahead_gate.u_gate
u_hist_buffer.lookahead1_word              192  0.122  u_hist_buffer.u_lookahead_gate.u_gate
gen_lane[*].u_lane.product_12               80  0.116  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.product_01               76  0.112  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.product_22               76  0.111  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.product_02               76  0.110  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.product_11               76  0.110  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
u_kernel.coefficients                       48  0.106  u_kernel.u_coefficient_gate.u_gate
gen_lane[*].u_lane.product_00               68  0.098  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
cfg_data_q                                  16  0.080  free
gen_lane[*].u_lane.sum_12                   48  0.072  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.sum_02                   44  0.067  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.sum_11                   44  0.065  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.sum_01                   44  0.065  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.sum_22                   44  0.064  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
ctl_valid_delay                             25  0.059  free, u_line_gate.u_gate
gen_lane[*].u_lane.sum_00                   36  0.052  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
u_hist_buffer.sram_address                   9  0.036  free
hist_addr_q                                  9  0.036  free
hist_beat_q                                  3  0.036  free
u_hist_buffer.next_column                    8  0.033  free
cfg_addr_q                                   6  0.033  free
ctl_marker_delay                           100  0.028  free, u_marker_gate.u_gate
=======================================  =====  =====  ========================================================

Registers behind a gate
-----------------------

===================  =====  =============  ====
measure                all  behind a gate     %
===================  =====  =============  ====
registers             2858           2656  92.9
register power (mW)  5.047          3.746  74.2
===================  =====  =============  ====

Clock gates
-----------

========================================================  =====  =========  ===========  ========  ========  ==========  ============
gate                                                      gates  registers  enable duty  GCLK/CLK  gates mW  subtree mW  registers mW
========================================================  =====  =========  ===========  ========  ========  ==========  ============
gen_four_lanes.u_result_gate.u_gate                           1         96       0.4988    0.4988     0.004       0.077         0.331
gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate     12        760       0.2850    0.2850     0.045       0.546         1.238
u_hist_buffer.gen_assembly[*].u_slot_gate.u_gate              8        192       0.0713    0.0713     0.021       0.020         0.529
u_hist_buffer.u_lookahead_gate.u_gate                         1        576       0.0718    0.0718     0.003       0.068         0.377
u_hist_buffer.u_pair_gate.u_gate                              1        192       0.2850    0.2850     0.004       0.095         0.433
u_kernel.gen_staged_word[*].u_word_gate.u_gate                6         96       0.0001    0.0001     0.010       0.000         0.003
u_kernel.u_active_gate.u_gate                                 1        100       0.0001    0.0001     0.002       0.000         0.002
u_kernel.u_coefficient_gate.u_gate                            1         48       0.2850    0.2850     0.003       0.068         0.106
u_kernel.u_shift_gate.u_gate                                  1          4       0.0001    0.0001     0.002       0.000         0.000
u_line_gate.u_gate                                            1         96       0.5768    0.5768     0.004       0.087         0.420
u_marker_gate.u_gate                                          1         96       0.0139    0.0139     0.002       0.002         0.008
u_window.u_window_gate.u_gate                                 1        400       0.1167    0.1167     0.003       0.090         0.299
========================================================  =====  =========  ===========  ========  ========  ==========  ============

GCLK/CLK is the highest transition rate at a gated clock over that at the gate's clock input.

Estimate at the operating point
-------------------------------

This is an estimate, not a sign-off figure. At the specification's operating point the processing is busy for 0.8192 of the cycles (192 of 200 line periods, each with 2,048 of 2,400 cycles busy), and in the workload for 0.5701, the duty of ``ctl_valid``. Power that is clocked every cycle whatever the data is held constant. That is the clock tree not behind a gate, the clock gate cells, and the clock-only power of each register on the free clock, taken as the lowest internal power among free registers of the same cell and clock whose D pin never toggles in the workload. All other power is scaled by 1.4370, the ratio of the two busy fractions. The clock-only power of ``sg13g2_sdfrbpq_1`` on ``clk`` is 5.064 uW, the lowest of 1 such registers. The clock-only power of ``sg13g2_sdfrbpq_2`` on ``clk`` is 4.953 uW, the lowest of 2 such registers.

====================================  ===========  ===========  ===========
class                                 workload mW  constant mW  estimate mW
====================================  ===========  ===========  ===========
clock tree not behind a gate                1.327        1.327        1.327
clock tree behind gates                     1.052        0.000        1.512
clock gates                                 0.103        0.103        0.103
registers behind a gate                     3.746        0.000        5.383
registers on the free clock                 1.301        0.972        1.445
combinational (incl. repair buffers)        1.397        0.000        2.008
delay cells                                 0.000        0.000        0.000
SRAMs                                       0.664        0.000        0.954
other                                       0.000        0.000        0.000
total                                       9.591        2.402       12.732
====================================  ===========  ===========  ===========

