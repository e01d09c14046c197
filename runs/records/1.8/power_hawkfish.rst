.. Written by scripts/power_record.py from the sign-off's power run.

Power record of hawkfish
========================

:report: build/signoff/hawkfish/report.json (power_mw 48.940, workload_ns 498915.55)
:power: build/signoff/hawkfish/power/instances.tsv, build/signoff/hawkfish/power/clocks.log
:activity: build/signoff/hawkfish/activity/activity.tcl
:layout: build/hawkfish/final.def (as listed in report.json)
:sign-off groups: clock 2.783 mW, sequential 2.898 mW, combinational 1.459 mW, macro 41.799 mW

Power by class
--------------

====================================  =====  ======
class                                 cells      mW
====================================  =====  ======
clock tree not behind a gate            177   2.375
clock tree behind gates                 276   0.274
clock gates                             129   0.135
registers behind a gate                1768   0.892
registers on the free clock             325   1.743
combinational (incl. repair buffers)   6832   1.458
delay cells                              57   0.000
spare cells                             477   0.264
SRAMs                                     4   0.112
partitions                                4  41.687
other                                    47   0.000
fillers                               55017   0.000
total                                 65113  48.940
====================================  =====  ======

Other holds ``sg13g2_tiehi`` (20), ``sg13g2_tielo`` (27).
Partitions take macro_power_mw 41.799 mW less the SRAMs' 0.112 mW, 10.422 mW for each of 4.
The total is -0.000 % from report.json power_mw (48.940 mW).

Power by unit (mW)
------------------

====================  =========  ==========  =====  ==========  =========  =====  =====  ======  =====  ==========  =====  ======
unit                  free tree  gated tree  gates  gated regs  free regs  logic  delay  spares  SRAMs  partitions  other   total
====================  =========  ==========  =====  ==========  =========  =====  =====  ======  =====  ==========  =====  ======
g_slice[0].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000   0.000  0.000      10.422  0.000  10.422
g_slice[1].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000   0.000  0.000      10.422  0.000  10.422
g_slice[2].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000   0.000  0.000      10.422  0.000  10.422
g_slice[3].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000   0.000  0.000      10.422  0.000  10.422
hawkfish (own logic)      0.000       0.000  0.000       0.000      0.000  1.347  0.000   0.264  0.000       0.000  0.000   1.611
u_input                   0.200       0.000  0.000       0.000      1.033  0.010  0.000   0.000  0.000       0.000  0.000   1.242
clock tree                1.057       0.000  0.000       0.000      0.000  0.000  0.000   0.000  0.000       0.000  0.000   1.057
u_seed_buffer             0.332       0.075  0.017       0.283      0.160  0.013  0.000   0.000  0.112       0.000  0.000   0.991
u_regs                    0.353       0.072  0.109       0.128      0.134  0.001  0.000   0.000  0.000       0.000  0.000   0.796
u_merge                   0.186       0.125  0.004       0.461      0.004  0.000  0.000   0.000  0.000       0.000  0.000   0.780
u_config                  0.205       0.000  0.002       0.004      0.226  0.000  0.000   0.000  0.000       0.000  0.000   0.437
u_seed_detect             0.028       0.002  0.003       0.016      0.155  0.088  0.000   0.000  0.000       0.000  0.000   0.292
u_core_reset              0.013       0.000  0.000       0.000      0.021  0.000  0.000   0.000  0.000       0.000  0.000   0.034
u_axi_reset               0.000       0.000  0.000       0.000      0.010  0.000  0.000   0.000  0.000       0.000  0.000   0.010
total                     2.375       0.274  0.135       0.892      1.743  1.458  0.000   0.264  0.112      41.687  0.000  48.940
====================  =========  ==========  =====  ==========  =========  =====  =====  ======  =====  ==========  =====  ======

A unit is the hierarchy down to its first module instance (a name that begins ``u_``). Clock tree cells count under the unit whose registers they drive, or under ``clock tree`` where they drive those of more than one unit or none.

Register groups above 0.02 mW
-----------------------------

===================================  =====  =====  ===========================================
register                             count     mW  clock gate
===================================  =====  =====  ===========================================
u_input.beat_data                       96  0.723  free
u_merge.hist_out_data                   96  0.447  u_merge.u_data_gate.u_gate
u_seed_buffer.rows                      64  0.175  u_seed_buffer.u_shift_gate.u_gate
u_seed_detect.position                  16  0.096  free
u_regs.s_axi_rdata                      32  0.080  free
u_config.cfg_data                       16  0.080  free
u_seed_buffer.win_col                   80  0.076  u_seed_buffer.u_window_gate.u_gate
u_regs.write_data                       32  0.064  u_regs.u_data_gate.u_gate
u_input.line_cycle_e                    12  0.064  free
u_input.line_cycle                      12  0.063  free
u_config.line_period                    12  0.052  free
u_seed_buffer.address                    9  0.041  free
u_seed_detect.count                      6  0.035  free
u_seed_buffer.g_memory[*].pin_value     64  0.031  u_seed_buffer.g_memory[*].u_pin_gate.u_gate
u_config.cfg_addr                        6  0.030  free
u_config.bus_word                        5  0.025  free
u_seed_buffer.read_done                  4  0.023  free
u_seed_buffer.mem_enable                 4  0.023  free
u_seed_buffer.row_pick                   4  0.022  free
u_seed_buffer.write_enable               4  0.022  free
u_seed_buffer.read_enable                4  0.022  free
u_input.ctl_beat                         3  0.021  free
u_seed_detect.found                      4  0.020  free
===================================  =====  =====  ===========================================

Registers behind a gate
-----------------------

===================  =====  =============  ====
measure                all  behind a gate     %
===================  =====  =============  ====
registers             2093           1768  84.5
register power (mW)  2.635          0.892  33.9
===================  =====  =============  ====

Clock gates
-----------

=================================================  =====  =========  ================  ========  ========  ==========  ============
gate                                               gates  registers  enable duty       GCLK/CLK  gates mW  subtree mW  registers mW
=================================================  =====  =========  ================  ========  ========  ==========  ============
u_config.u_copy_gate.u_gate                            1        688  0.0001              0.0001     0.002       0.000         0.004
u_merge.u_data_gate.u_gate                             1        100  0.5704              0.5704     0.004       0.125         0.461
u_regs.g_kernel[*].g_byte[*].u_gate.u_gate            48        384  0.0004              0.0004     0.042       0.000         0.009
u_regs.g_pileup[*].g_byte[*].u_gate.u_gate            64        288  0.0004              0.0004     0.056       0.000         0.007
u_regs.g_short_table[*].u_line_period_gate.u_gate      2         12  0.0004              0.0004     0.002       0.000         0.000
u_regs.g_short_table[*].u_threshold_gate.u_gate        2         12  0.0004              0.0004     0.002       0.000         0.000
u_regs.u_address_gate.u_gate                           1         10  0.9752              0.9752     0.003       0.011         0.020
u_regs.u_data_gate.u_gate                              1         36  0.9754              0.9754     0.002       0.048         0.072
u_regs.u_halo_shift_gate.u_gate                        1          4  0.0004              0.0004     0.001       0.000         0.000
u_regs.u_read_gate.u_gate                              1         10  0.9989              0.9989     0.003       0.012         0.020
u_seed_buffer.g_memory[*].u_pin_gate.u_gate            4         64  0.0267 to 0.0935    0.0935     0.010       0.008         0.031
u_seed_buffer.u_shift_gate.u_gate                      1         64  0.4668              0.4668     0.004       0.050         0.175
u_seed_buffer.u_window_gate.u_gate                     1         80  0.1167              0.1167     0.003       0.017         0.076
u_seed_detect.u_record_gate.u_gate                     1         16  0.1236              0.1236     0.003       0.002         0.016
=================================================  =====  =========  ================  ========  ========  ==========  ============

GCLK/CLK is the highest transition rate at a gated clock over that at the gate's clock input.

Estimate at the operating point
-------------------------------

This is an estimate, not a sign-off figure. At the specification's operating point the processing is busy for 0.8192 of the cycles (192 of 200 line periods, each with 2,048 of 2,400 cycles busy), and in the workload for 0.5701, the duty of ``hist_in_valid``. Power that is clocked every cycle whatever the data is held constant. That is the clock tree not behind a gate, the clock gate cells, and the clock-only power of each register on the free clock, taken as the lowest internal power among free registers of the same cell and clock whose D pin never toggles in the workload. All other power is scaled by 1.4370, the ratio of the two busy fractions. The clock-only power of ``sg13g2_sdfrbpq_1`` on ``clk_axi`` is 2.488 uW, the lowest of 36 such registers. The clock-only power of ``sg13g2_sdfrbpq_1`` on ``clk_core`` is 4.967 uW, the lowest of 6 such registers. The clock-only power of ``sg13g2_sdfrbpq_2`` on ``clk_axi`` is 2.489 uW, the lowest of 2 such registers. The clock-only power of ``sg13g2_sdfrbpq_2`` on ``clk_core`` is 4.973 uW, the lowest of 1 such registers. Each partition holds 2.976 mW constant, by the same split of its own record in build/signoff/bin_slice.

====================================  ===========  ===========  ===========
class                                 workload mW  constant mW  estimate mW
====================================  ===========  ===========  ===========
clock tree not behind a gate                2.375        2.375        2.375
clock tree behind gates                     0.274        0.000        0.394
clock gates                                 0.135        0.135        0.135
registers behind a gate                     0.892        0.000        1.282
registers on the free clock                 1.743        1.419        1.884
combinational (incl. repair buffers)        1.458        0.000        2.096
delay cells                                 0.000        0.000        0.001
spare cells                                 0.264        0.000        0.379
SRAMs                                       0.112        0.000        0.160
partitions                                 41.687       11.904       54.701
other                                       0.000        0.000        0.000
total                                      48.940       15.833       63.406
====================================  ===========  ===========  ===========

