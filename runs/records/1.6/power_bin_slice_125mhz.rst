.. Written by scripts/power_record.py from the sign-off's power run.

Power record of bin_slice
=========================

:report: build/signoff/bin_slice_125mhz/report.json (power_mw 11.378, workload_ns 459830.00)
:power: build/signoff/bin_slice_125mhz/power/instances.tsv, build/signoff/bin_slice_125mhz/power/clocks.log
:activity: build/signoff/bin_slice_125mhz/activity/activity.tcl
:layout: build/bin_slice_125mhz/final.def (as listed in report.json)
:sign-off groups: clock 3.430 mW, sequential 5.649 mW, combinational 1.580 mW, macro 0.720 mW

Power by class
--------------

====================================  =====  ======
class                                 cells      mW
====================================  =====  ======
clock tree not behind a gate            136   2.203
clock tree behind gates                 558   1.120
clock gates                              35   0.106
registers behind a gate                2656   4.051
registers on the free clock             202   1.350
combinational (incl. repair buffers)  19916   1.579
delay cells                               4   0.001
spare cells                             414   0.248
SRAMs                                     3   0.720
other                                   247   0.000
fillers                               31641   0.000
total                                 55812  11.378
====================================  =====  ======

Other holds ``sg13g2_antennanp`` (157), ``sg13g2_tiehi`` (36), ``sg13g2_tielo`` (54).
The total is +0.000 % from report.json power_mw (11.378 mW).

Power by unit (mW)
------------------

============================  =========  ==========  =====  ==========  =========  =====  =====  ======  =====  =====  ======
unit                          free tree  gated tree  gates  gated regs  free regs  logic  delay  spares  SRAMs  other   total
============================  =========  ==========  =====  ==========  =========  =====  =====  ======  =====  =====  ======
bin_slice (own logic)             0.591       0.180  0.000       0.828      1.247  1.216  0.001   0.248  0.000  0.000   4.310
u_hist_buffer                     0.207       0.212  0.029       1.460      0.103  0.050  0.000   0.000  0.720  0.000   2.781
clock tree                        1.279       0.000  0.000       0.000      0.000  0.000  0.000   0.000  0.000  0.000   1.279
gen_lane[0].u_lane                0.022       0.138  0.011       0.339      0.000  0.083  0.000   0.000  0.000  0.000   0.592
gen_lane[3].u_lane                0.000       0.139  0.011       0.334      0.000  0.075  0.000   0.000  0.000  0.000   0.560
gen_lane[2].u_lane                0.000       0.152  0.011       0.330      0.000  0.065  0.000   0.000  0.000  0.000   0.558
gen_lane[1].u_lane                0.013       0.146  0.011       0.319      0.000  0.054  0.000   0.000  0.000  0.000   0.543
u_window                          0.015       0.102  0.003       0.324      0.000  0.000  0.000   0.000  0.000  0.000   0.446
u_kernel                          0.077       0.050  0.019       0.116      0.000  0.035  0.000   0.000  0.000  0.000   0.298
gen_four_lanes.u_result_gate      0.000       0.000  0.005       0.000      0.000  0.000  0.000   0.000  0.000  0.000   0.005
u_line_gate                       0.000       0.000  0.004       0.000      0.000  0.000  0.000   0.000  0.000  0.000   0.004
u_marker_gate                     0.000       0.000  0.002       0.000      0.000  0.000  0.000   0.000  0.000  0.000   0.002
total                             2.203       1.120  0.106       4.051      1.350  1.579  0.001   0.248  0.720  0.000  11.378
============================  =========  ==========  =====  ==========  =========  =====  =====  ======  =====  =====  ======

A unit is the hierarchy down to its first module instance (a name that begins ``u_``). Clock tree cells count under the unit whose registers they drive, or under ``clock tree`` where they drive those of more than one unit or none.

Register groups above 0.02 mW
-----------------------------

=======================================  =====  =====  ========================================================
register                                 count     mW  clock gate
=======================================  =====  =====  ========================================================
u_hist_buffer.gen_assembly[*].slot_bins    192  0.578  u_hist_buffer.gen_assembly[*].u_slot_gate.u_gate
u_hist_buffer.pair_shift                   192  0.469  u_hist_buffer.u_pair_gate.u_gate
ctl_beat_delay                              75  0.436  free, u_line_gate.u_gate
win_col_q                                   80  0.432  free
gen_four_lanes.result_pairs                 96  0.358  gen_four_lanes.u_result_gate.u_gate
u_window.seed_fields                       375  0.304  u_window.u_window_gate.u_gate
hist_bins_q                                 24  0.288  free
out_bins                                    24  0.212  free
gen_lane[*].u_lane.corrected                48  0.200  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
u_hist_buffer.read_word                    192  0.146  u_hist_buffer.u_lookahead_gate.u_gate
u_hist_buffer.lookahead2_word              192  0.135  u_hist_buffer.u_lookahead_gate.u_gate
u_hist_buffer.lookahead1_word              192  0.132  u_hist_buffer.u_lookahead_gate.u_gate
gen_lane[*].u_lane.product_12               80  0.126  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.product_01               76  0.119  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.product_11               76  0.119  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.product_02               76  0.119  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.product_22               76  0.119  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
u_kernel.coefficients                       48  0.111  u_kernel.u_coefficient_gate.u_gate
gen_lane[*].u_lane.product_00               68  0.105  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
cfg_data_q                                  16  0.087  free
gen_lane[*].u_lane.sum_12                   48  0.079  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.sum_22                   44  0.071  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.sum_01                   44  0.070  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.sum_11                   44  0.070  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
gen_lane[*].u_lane.sum_02                   44  0.069  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
ctl_valid_delay                             25  0.065  free, u_line_gate.u_gate
gen_lane[*].u_lane.sum_00                   36  0.056  gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate
hist_addr_q                                  9  0.040  free
u_hist_buffer.sram_address                   9  0.039  free
hist_beat_q                                  3  0.038  free
u_hist_buffer.next_column                    8  0.036  free
cfg_addr_q                                   6  0.033  free
ctl_marker_delay                           100  0.031  free, u_marker_gate.u_gate
u_window.seed_valid                         25  0.021  u_window.u_window_gate.u_gate
=======================================  =====  =====  ========================================================

Registers behind a gate
-----------------------

===================  =====  =============  ====
measure                all  behind a gate     %
===================  =====  =============  ====
registers             2858           2656  92.9
register power (mW)  5.401          4.051  75.0
===================  =====  =============  ====

Clock gates
-----------

========================================================  =====  =========  ===========  ========  ========  ==========  ============
gate                                                      gates  registers  enable duty  GCLK/CLK  gates mW  subtree mW  registers mW
========================================================  =====  =========  ===========  ========  ========  ==========  ============
gen_four_lanes.u_result_gate.u_gate                           1         96       0.4988    0.4988     0.005       0.085         0.358
gen_lane[*].u_lane.gen_stage_gate[*].u_stage_gate.u_gate     12        760       0.2850    0.2850     0.044       0.576         1.323
u_hist_buffer.gen_assembly[*].u_slot_gate.u_gate              8        192       0.0713    0.0713     0.023       0.023         0.578
u_hist_buffer.u_lookahead_gate.u_gate                         1        576       0.0718    0.0718     0.003       0.083         0.413
u_hist_buffer.u_pair_gate.u_gate                              1        192       0.2850    0.2850     0.004       0.106         0.469
u_kernel.gen_staged_word[*].u_word_gate.u_gate                6         96       0.0001    0.0001     0.011       0.000         0.003
u_kernel.u_active_gate.u_gate                                 1        100       0.0001    0.0001     0.002       0.000         0.003
u_kernel.u_coefficient_gate.u_gate                            1         48       0.2850    0.2850     0.004       0.050         0.111
u_kernel.u_shift_gate.u_gate                                  1          4       0.0001    0.0001     0.002       0.000         0.000
u_line_gate.u_gate                                            1         96       0.5768    0.5768     0.004       0.093         0.460
u_marker_gate.u_gate                                          1         96       0.0139    0.0139     0.002       0.002         0.010
u_window.u_window_gate.u_gate                                 1        400       0.1167    0.1167     0.003       0.102         0.324
========================================================  =====  =========  ===========  ========  ========  ==========  ============

GCLK/CLK is the highest transition rate at a gated clock over that at the gate's clock input.

Estimate at the operating point
-------------------------------

This is an estimate, not a sign-off figure. At the specification's operating point the processing is busy for 0.8192 of the cycles (192 of 200 line periods, each with 2,048 of 2,400 cycles busy), and in the workload for 0.5701, the duty of ``ctl_valid``. Power that is clocked every cycle whatever the data is held constant. That is the clock tree not behind a gate, the clock gate cells, and the clock-only power of each register on the free clock, taken as the lowest internal power among free registers of the same cell and clock whose D pin never toggles in the workload. All other power is scaled by 1.4370, the ratio of the two busy fractions. The clock-only power of ``sg13g2_sdfrbpq_1`` on ``clk`` is 5.385 uW, the lowest of 3 such registers. No free ``sg13g2_sdfrbpq_2`` register on ``clk`` has a D pin that never toggles, so those 65 registers are scaled whole.

====================================  ===========  ===========  ===========
class                                 workload mW  constant mW  estimate mW
====================================  ===========  ===========  ===========
clock tree not behind a gate                2.203        2.203        2.203
clock tree behind gates                     1.120        0.000        1.610
clock gates                                 0.106        0.106        0.106
registers behind a gate                     4.051        0.000        5.822
registers on the free clock                 1.350        0.705        1.631
combinational (incl. repair buffers)        1.579        0.000        2.269
delay cells                                 0.001        0.000        0.001
spare cells                                 0.248        0.000        0.356
SRAMs                                       0.720        0.000        1.035
other                                       0.000        0.000        0.000
total                                      11.378        3.014       15.033
====================================  ===========  ===========  ===========

