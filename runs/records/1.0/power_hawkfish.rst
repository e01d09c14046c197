.. Written by scripts/power_record.py from the sign-off's power run.

Power record of hawkfish
========================

:report: build/signoff/hawkfish/report.json (power_mw 69.203, workload_ns 498915.55)
:power: build/signoff/hawkfish/power/instances.tsv, build/signoff/hawkfish/power/clocks.log
:activity: build/signoff/hawkfish/activity/activity.tcl
:layout: build/hawkfish/final.def (as listed in report.json)
:sign-off groups: clock 2.228 mW, sequential 2.622 mW, combinational 1.510 mW, macro 62.843 mW

Power by class
--------------

====================================  =====  ======
class                                 cells      mW
====================================  =====  ======
clock tree not behind a gate            194   1.969
clock tree behind gates                 408   0.129
clock gates                             128   0.130
registers behind a gate                1680   0.430
registers on the free clock             383   2.191
combinational (incl. repair buffers)   6314   1.392
delay cells                             206   0.117
SRAMs                                     4   0.112
partitions                                4  62.732
other                                   263   0.000
fillers                               61212   0.000
total                                 70796  69.203
====================================  =====  ======

Other holds ``sg13g2_tiehi`` (74), ``sg13g2_tielo`` (189).
Partitions take macro_power_mw 62.843 mW less the SRAMs' 0.112 mW, 15.683 mW for each of 4.
The total is -0.000 % from report.json power_mw (69.203 mW).

Power by unit (mW)
------------------

====================  =========  ==========  =====  ==========  =========  =====  =====  =====  ==========  =====  ======
unit                  free tree  gated tree  gates  gated regs  free regs  logic  delay  SRAMs  partitions  other   total
====================  =========  ==========  =====  ==========  =========  =====  =====  =====  ==========  =====  ======
g_slice[0].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000  0.000      15.683  0.000  15.683
g_slice[1].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000  0.000      15.683  0.000  15.683
g_slice[2].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000  0.000      15.683  0.000  15.683
g_slice[3].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000  0.000      15.683  0.000  15.683
hawkfish (own logic)      0.000       0.000  0.000       0.000      0.000  1.288  0.117  0.000       0.000  0.000   1.405
u_input                   0.151       0.000  0.000       0.000      0.931  0.004  0.000  0.000       0.000  0.000   1.087
u_merge                   0.434       0.000  0.000       0.000      0.625  0.000  0.000  0.000       0.000  0.000   1.060
u_seed_buffer             0.161       0.091  0.017       0.283      0.161  0.012  0.000  0.112       0.000  0.000   0.837
clock tree                0.819       0.000  0.000       0.000      0.000  0.000  0.000  0.000       0.000  0.000   0.819
u_regs                    0.277       0.034  0.108       0.127      0.131  0.001  0.000  0.000       0.000  0.000   0.679
u_seed_detect             0.027       0.003  0.003       0.014      0.156  0.087  0.000  0.000       0.000  0.000   0.290
u_config                  0.099       0.000  0.002       0.006      0.172  0.000  0.000  0.000       0.000  0.000   0.279
u_core_reset              0.000       0.000  0.000       0.000      0.010  0.000  0.000  0.000       0.000  0.000   0.010
u_axi_reset               0.000       0.000  0.000       0.000      0.005  0.000  0.000  0.000       0.000  0.000   0.005
total                     1.969       0.129  0.130       0.430      2.191  1.392  0.117  0.112      62.732  0.000  69.203
====================  =========  ==========  =====  ==========  =========  =====  =====  =====  ==========  =====  ======

A unit is the hierarchy down to its first module instance (a name that begins ``u_``). Clock tree cells count under the unit whose registers they drive, or under ``clock tree`` where they drive those of more than one unit or none.

Register groups above 0.02 mW
-----------------------------

===================================  =====  =====  ===========================================
register                             count     mW  clock gate
===================================  =====  =====  ===========================================
u_input.beat_data                       96  0.742  free
u_merge.hist_out_data                   96  0.599  free
u_seed_buffer.rows                      64  0.176  u_seed_buffer.u_shift_gate.u_gate
u_seed_detect.position                  16  0.099  free
u_regs.s_axi_rdata                      32  0.080  free
u_config.cfg_data                       16  0.079  free
u_seed_buffer.win_col                   80  0.077  u_seed_buffer.u_window_gate.u_gate
u_regs.write_data                       32  0.064  u_regs.u_data_gate.u_gate
u_input.line_cycle                      12  0.062  free
u_seed_buffer.address                    9  0.041  free
u_seed_detect.count                      6  0.035  free
u_seed_buffer.g_memory[*].pin_value     64  0.030  u_seed_buffer.g_memory[*].u_pin_gate.u_gate
u_config.cfg_addr                        6  0.030  free
u_input.ctl_beat                         3  0.025  free
u_config.bus_word                        5  0.025  free
u_seed_buffer.row_pick                   4  0.023  free
u_seed_buffer.mem_enable                 4  0.023  free
u_seed_buffer.read_done                  4  0.023  free
u_seed_buffer.read_enable                4  0.022  free
u_seed_buffer.write_enable               4  0.021  free
===================================  =====  =====  ===========================================

Registers behind a gate
-----------------------

===================  =====  =============  ====
measure                all  behind a gate     %
===================  =====  =============  ====
registers             2063           1680  81.4
register power (mW)  2.622          0.430  16.4
===================  =====  =============  ====

Clock gates
-----------

=================================================  =====  =========  ================  ========  ========  ==========  ============
gate                                               gates  registers  enable duty       GCLK/CLK  gates mW  subtree mW  registers mW
=================================================  =====  =========  ================  ========  ========  ==========  ============
u_config.u_copy_gate.u_gate                            1        700  0.0001              0.0001     0.002       0.000         0.006
u_regs.g_kernel[*].g_byte[*].u_gate.u_gate            48        384  0.0004              0.0004     0.042       0.000         0.009
u_regs.g_pileup[*].g_byte[*].u_gate.u_gate            64        288  0.0004              0.0004     0.055       0.000         0.007
u_regs.g_short_table[*].u_line_period_gate.u_gate      2         12  0.0004              0.0004     0.002       0.000         0.000
u_regs.g_short_table[*].u_threshold_gate.u_gate        2         12  0.0004              0.0004     0.002       0.000         0.000
u_regs.u_address_gate.u_gate                           1         10  0.9750              0.9750     0.002       0.007         0.020
u_regs.u_data_gate.u_gate                              1         36  0.9752              0.9752     0.003       0.021         0.072
u_regs.u_halo_shift_gate.u_gate                        1          4  0.0004              0.0004     0.001       0.000         0.000
u_regs.u_read_gate.u_gate                              1         10  0.9989              0.9989     0.002       0.006         0.019
u_seed_buffer.g_memory[*].u_pin_gate.u_gate            4         64  0.0267 to 0.0935    0.0935     0.010       0.006         0.030
u_seed_buffer.u_shift_gate.u_gate                      1         64  0.4668              0.4668     0.004       0.067         0.176
u_seed_buffer.u_window_gate.u_gate                     1         80  0.1167              0.1167     0.003       0.018         0.077
u_seed_detect.u_record_gate.u_gate                     1         16  0.1236              0.1236     0.003       0.003         0.014
=================================================  =====  =========  ================  ========  ========  ==========  ============

GCLK/CLK is the highest transition rate at a gated clock over that at the gate's clock input.

Estimate at the operating point
-------------------------------

This is an estimate, not a sign-off figure. At the specification's operating point the processing is busy for 0.8192 of the cycles (192 of 200 line periods, each with 2,048 of 2,400 cycles busy), and in the workload for 0.5701, the duty of ``hist_in_valid``. Power that is clocked every cycle whatever the data is held constant. That is the clock tree not behind a gate, the clock gate cells, and the clock-only power of each register on the free clock, taken as the lowest internal power among free registers of the same cell and clock whose D pin never toggles in the workload. All other power is scaled by 1.4370, the ratio of the two busy fractions. The clock-only power of ``sg13g2_sdfrbpq_1`` on ``clk_axi`` is 2.480 uW, the lowest of 32 such registers. The clock-only power of ``sg13g2_sdfrbpq_1`` on ``clk_core`` is 4.928 uW, the lowest of 2 such registers. The clock-only power of ``sg13g2_sdfrbpq_2`` on ``clk_axi`` is 2.481 uW, the lowest of 6 such registers. The clock-only power of ``sg13g2_sdfrbpq_2`` on ``clk_core`` is 4.930 uW, the lowest of 2 such registers. Each partition holds 11.077 mW constant, by the same split of its own record in build/signoff/bin_slice.

====================================  ===========  ===========  ===========
class                                 workload mW  constant mW  estimate mW
====================================  ===========  ===========  ===========
clock tree not behind a gate                1.969        1.969        1.969
clock tree behind gates                     0.129        0.000        0.185
clock gates                                 0.130        0.130        0.130
registers behind a gate                     0.430        0.000        0.619
registers on the free clock                 2.191        1.723        2.396
combinational (incl. repair buffers)        1.392        0.000        2.001
delay cells                                 0.117        0.000        0.168
SRAMs                                       0.112        0.000        0.161
partitions                                 62.732       44.309       70.782
other                                       0.000        0.000        0.000
total                                      69.203       48.131       78.411
====================================  ===========  ===========  ===========

