.. Written by scripts/power_record.py from the sign-off's power run.

Power record of hawkfish
========================

:report: build/signoff/hawkfish_125mhz/report.json (power_mw 53.374, workload_ns 459830.00)
:power: build/signoff/hawkfish_125mhz/power/instances.tsv, build/signoff/hawkfish_125mhz/power/clocks.log
:activity: build/signoff/hawkfish_125mhz/activity/activity.tcl
:layout: build/hawkfish_125mhz/final.def (as listed in report.json)
:sign-off groups: clock 3.056 mW, sequential 3.185 mW, combinational 1.498 mW, macro 45.634 mW

Power by class
--------------

====================================  =====  ======
class                                 cells      mW
====================================  =====  ======
clock tree not behind a gate            193   2.575
clock tree behind gates                 306   0.333
clock gates                             129   0.147
registers behind a gate                1768   0.965
registers on the free clock             325   1.934
combinational (incl. repair buffers)   6846   1.495
delay cells                              60   0.003
spare cells                             477   0.286
SRAMs                                     4   0.121
partitions                                4  45.513
other                                    50   0.000
fillers                               55519   0.000
total                                 65681  53.374
====================================  =====  ======

Other holds ``sg13g2_tiehi`` (22), ``sg13g2_tielo`` (28).
Partitions take macro_power_mw 45.634 mW less the SRAMs' 0.121 mW, 11.378 mW for each of 4.
The total is -0.000 % from report.json power_mw (53.374 mW).

Power by unit (mW)
------------------

====================  =========  ==========  =====  ==========  =========  =====  =====  ======  =====  ==========  =====  ======
unit                  free tree  gated tree  gates  gated regs  free regs  logic  delay  spares  SRAMs  partitions  other   total
====================  =========  ==========  =====  ==========  =========  =====  =====  ======  =====  ==========  =====  ======
g_slice[0].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000   0.000  0.000      11.378  0.000  11.378
g_slice[1].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000   0.000  0.000      11.378  0.000  11.378
g_slice[2].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000   0.000  0.000      11.378  0.000  11.378
g_slice[3].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000   0.000  0.000      11.378  0.000  11.378
hawkfish (own logic)      0.000       0.000  0.000       0.000      0.000  1.366  0.003   0.286  0.000       0.000  0.000   1.655
u_input                   0.237       0.000  0.000       0.000      1.161  0.012  0.000   0.000  0.000       0.000  0.000   1.409
clock tree                1.166       0.000  0.000       0.000      0.000  0.000  0.000   0.000  0.000       0.000  0.000   1.166
u_regs                    0.492       0.094  0.120       0.138      0.145  0.001  0.000   0.000  0.000       0.000  0.000   0.990
u_seed_buffer             0.231       0.083  0.019       0.309      0.175  0.015  0.000   0.000  0.121       0.000  0.000   0.952
u_merge                   0.220       0.153  0.004       0.497      0.005  0.000  0.000   0.000  0.000       0.000  0.000   0.879
u_config                  0.168       0.000  0.002       0.004      0.244  0.000  0.000   0.000  0.000       0.000  0.000   0.419
u_seed_detect             0.061       0.003  0.003       0.017      0.172  0.101  0.000   0.000  0.000       0.000  0.000   0.357
u_core_reset              0.000       0.000  0.000       0.000      0.022  0.000  0.000   0.000  0.000       0.000  0.000   0.022
u_axi_reset               0.000       0.000  0.000       0.000      0.011  0.000  0.000   0.000  0.000       0.000  0.000   0.011
total                     2.575       0.333  0.147       0.965      1.934  1.495  0.003   0.286  0.121      45.513  0.000  53.374
====================  =========  ==========  =====  ==========  =========  =====  =====  ======  =====  ==========  =====  ======

A unit is the hierarchy down to its first module instance (a name that begins ``u_``). Clock tree cells count under the unit whose registers they drive, or under ``clock tree`` where they drive those of more than one unit or none.

Register groups above 0.02 mW
-----------------------------

===================================  =====  =====  ===========================================
register                             count     mW  clock gate
===================================  =====  =====  ===========================================
u_input.beat_data                       96  0.816  free
u_merge.hist_out_data                   96  0.484  u_merge.u_data_gate.u_gate
u_seed_buffer.rows                      64  0.189  u_seed_buffer.u_shift_gate.u_gate
u_seed_detect.position                  16  0.108  free
u_regs.s_axi_rdata                      32  0.086  free
u_config.cfg_data                       16  0.086  free
u_seed_buffer.win_col                   80  0.086  u_seed_buffer.u_window_gate.u_gate
u_input.line_cycle                      12  0.070  free
u_regs.write_data                       32  0.070  u_regs.u_data_gate.u_gate
u_input.line_cycle_e                    12  0.069  free
u_config.line_period                    12  0.055  free
u_seed_buffer.address                    9  0.044  free
u_seed_detect.count                      6  0.039  free
u_seed_buffer.g_memory[*].pin_value     64  0.034  u_seed_buffer.g_memory[*].u_pin_gate.u_gate
u_config.cfg_addr                        6  0.033  free
u_input.ctl_beat                         3  0.030  free
u_config.bus_word                        5  0.027  free
u_seed_buffer.read_done                  4  0.025  free
u_seed_buffer.read_enable                4  0.025  free
u_seed_buffer.mem_enable                 4  0.025  free
u_seed_buffer.row_pick                   4  0.024  free
u_seed_buffer.write_enable               4  0.024  free
u_regs.write_index                      10  0.021  u_regs.u_address_gate.u_gate
u_regs.read_index                       10  0.021  u_regs.u_read_gate.u_gate
u_seed_detect.found                      4  0.020  free
===================================  =====  =====  ===========================================

Registers behind a gate
-----------------------

===================  =====  =============  ====
measure                all  behind a gate     %
===================  =====  =============  ====
registers             2093           1768  84.5
register power (mW)  2.899          0.965  33.3
===================  =====  =============  ====

Clock gates
-----------

=================================================  =====  =========  ================  ========  ========  ==========  ============
gate                                               gates  registers  enable duty       GCLK/CLK  gates mW  subtree mW  registers mW
=================================================  =====  =========  ================  ========  ========  ==========  ============
u_config.u_copy_gate.u_gate                            1        688  0.0001              0.0001     0.002       0.000         0.004
u_merge.u_data_gate.u_gate                             1        100  0.5704              0.5704     0.004       0.153         0.497
u_regs.g_kernel[*].g_byte[*].u_gate.u_gate            48        384  0.0004              0.0004     0.045       0.000         0.010
u_regs.g_pileup[*].g_byte[*].u_gate.u_gate            64        288  0.0004              0.0004     0.060       0.000         0.007
u_regs.g_short_table[*].u_line_period_gate.u_gate      2         12  0.0004              0.0004     0.002       0.000         0.000
u_regs.g_short_table[*].u_threshold_gate.u_gate        2         12  0.0004              0.0004     0.002       0.000         0.000
u_regs.u_address_gate.u_gate                           1         10  0.9752              0.9752     0.004       0.019         0.021
u_regs.u_data_gate.u_gate                              1         36  0.9754              0.9754     0.002       0.057         0.078
u_regs.u_halo_shift_gate.u_gate                        1          4  0.0004              0.0004     0.001       0.000         0.000
u_regs.u_read_gate.u_gate                              1         10  0.9989              0.9989     0.003       0.018         0.021
u_seed_buffer.g_memory[*].u_pin_gate.u_gate            4         64  0.0267 to 0.0935    0.0935     0.010       0.009         0.034
u_seed_buffer.u_shift_gate.u_gate                      1         64  0.4668              0.4668     0.005       0.054         0.189
u_seed_buffer.u_window_gate.u_gate                     1         80  0.1167              0.1167     0.004       0.021         0.086
u_seed_detect.u_record_gate.u_gate                     1         16  0.1236              0.1236     0.003       0.003         0.017
=================================================  =====  =========  ================  ========  ========  ==========  ============

GCLK/CLK is the highest transition rate at a gated clock over that at the gate's clock input.

Estimate at the operating point
-------------------------------

This is an estimate, not a sign-off figure. At the specification's operating point the processing is busy for 0.8192 of the cycles (192 of 200 line periods, each with 2,048 of 2,400 cycles busy), and in the workload for 0.5701, the duty of ``hist_in_valid``. Power that is clocked every cycle whatever the data is held constant. That is the clock tree not behind a gate, the clock gate cells, and the clock-only power of each register on the free clock, taken as the lowest internal power among free registers of the same cell and clock whose D pin never toggles in the workload. All other power is scaled by 1.4370, the ratio of the two busy fractions. The clock-only power of ``sg13g2_sdfrbpq_1`` on ``clk_axi`` is 2.693 uW, the lowest of 37 such registers. The clock-only power of ``sg13g2_sdfrbpq_1`` on ``clk_core`` is 5.386 uW, the lowest of 6 such registers. The clock-only power of ``sg13g2_sdfrbpq_2`` on ``clk_axi`` is 2.702 uW, the lowest of 1 such registers. The clock-only power of ``sg13g2_sdfrbpq_2`` on ``clk_core`` is 5.399 uW, the lowest of 1 such registers. Each partition holds 3.014 mW constant, by the same split of its own record in build/signoff/bin_slice_125mhz.

====================================  ===========  ===========  ===========
class                                 workload mW  constant mW  estimate mW
====================================  ===========  ===========  ===========
clock tree not behind a gate                2.575        2.575        2.575
clock tree behind gates                     0.333        0.000        0.479
clock gates                                 0.147        0.147        0.147
registers behind a gate                     0.965        0.000        1.386
registers on the free clock                 1.934        1.536        2.108
combinational (incl. repair buffers)        1.495        0.000        2.148
delay cells                                 0.003        0.000        0.005
spare cells                                 0.286        0.000        0.411
SRAMs                                       0.121        0.000        0.174
partitions                                 45.513       12.057       60.133
other                                       0.000        0.000        0.000
total                                      53.374       16.316       69.567
====================================  ===========  ===========  ===========

