.. Written by scripts/power_record.py from the sign-off's power run.

Power record of hawkfish
========================

:report: build/signoff/hawkfish/report.json (power_mw 44.541, workload_ns 498915.55)
:power: build/signoff/hawkfish/power/instances.tsv, build/signoff/hawkfish/power/clocks.log
:activity: build/signoff/hawkfish/activity/activity.tcl
:layout: build/hawkfish/final.def (as listed in report.json)
:sign-off groups: clock 2.210 mW, sequential 2.453 mW, combinational 1.404 mW, macro 38.474 mW

Power by class
--------------

====================================  =====  ======
class                                 cells      mW
====================================  =====  ======
clock tree not behind a gate            165   1.792
clock tree behind gates                 293   0.282
clock gates                             129   0.136
registers behind a gate                1780   0.893
registers on the free clock             283   1.561
combinational (incl. repair buffers)   6647   1.402
delay cells                              36   0.002
SRAMs                                     4   0.111
partitions                                4  38.363
other                                    50   0.000
fillers                               61127   0.000
total                                 70518  44.541
====================================  =====  ======

Other holds ``sg13g2_tiehi`` (23), ``sg13g2_tielo`` (27).
Partitions take macro_power_mw 38.474 mW less the SRAMs' 0.111 mW, 9.591 mW for each of 4.
The total is -0.000 % from report.json power_mw (44.541 mW).

Power by unit (mW)
------------------

====================  =========  ==========  =====  ==========  =========  =====  =====  =====  ==========  =====  ======
unit                  free tree  gated tree  gates  gated regs  free regs  logic  delay  SRAMs  partitions  other   total
====================  =========  ==========  =====  ==========  =========  =====  =====  =====  ==========  =====  ======
g_slice[0].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000  0.000       9.591  0.000   9.591
g_slice[1].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000  0.000       9.591  0.000   9.591
g_slice[2].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000  0.000       9.591  0.000   9.591
g_slice[3].u_slice        0.000       0.000  0.000       0.000      0.000  0.000  0.000  0.000       9.591  0.000   9.591
hawkfish (own logic)      0.000       0.000  0.000       0.000      0.000  1.295  0.002  0.000       0.000  0.000   1.296
u_input                   0.245       0.000  0.000       0.000      0.924  0.005  0.000  0.000       0.000  0.000   1.173
u_seed_buffer             0.368       0.098  0.017       0.282      0.159  0.012  0.000  0.111       0.000  0.000   1.047
u_regs                    0.292       0.053  0.110       0.127      0.131  0.001  0.000  0.000       0.000  0.000   0.714
u_merge                   0.112       0.128  0.004       0.461      0.004  0.000  0.000  0.000       0.000  0.000   0.708
clock tree                0.664       0.000  0.000       0.000      0.000  0.000  0.000  0.000       0.000  0.000   0.664
u_seed_detect             0.035       0.003  0.003       0.016      0.155  0.089  0.000  0.000       0.000  0.000   0.302
u_config                  0.077       0.000  0.002       0.006      0.173  0.000  0.000  0.000       0.000  0.000   0.258
u_core_reset              0.000       0.000  0.000       0.000      0.010  0.000  0.000  0.000       0.000  0.000   0.010
u_axi_reset               0.000       0.000  0.000       0.000      0.005  0.000  0.000  0.000       0.000  0.000   0.005
total                     1.792       0.282  0.136       0.893      1.561  1.402  0.002  0.111      38.363  0.000  44.541
====================  =========  ==========  =====  ==========  =========  =====  =====  =====  ==========  =====  ======

A unit is the hierarchy down to its first module instance (a name that begins ``u_``). Clock tree cells count under the unit whose registers they drive, or under ``clock tree`` where they drive those of more than one unit or none.

Register groups above 0.02 mW
-----------------------------

===================================  =====  =====  ===========================================
register                             count     mW  clock gate
===================================  =====  =====  ===========================================
u_input.beat_data                       96  0.730  free
u_merge.hist_out_data                   96  0.448  u_merge.u_data_gate.u_gate
u_seed_buffer.rows                      64  0.175  u_seed_buffer.u_shift_gate.u_gate
u_seed_detect.position                  16  0.099  free
u_config.cfg_data                       16  0.080  free
u_regs.s_axi_rdata                      32  0.080  free
u_seed_buffer.win_col                   80  0.076  u_seed_buffer.u_window_gate.u_gate
u_input.line_cycle                      12  0.066  free
u_regs.write_data                       32  0.064  u_regs.u_data_gate.u_gate
u_seed_buffer.address                    9  0.040  free
u_seed_detect.count                      6  0.034  free
u_seed_buffer.g_memory[*].pin_value     64  0.031  u_seed_buffer.g_memory[*].u_pin_gate.u_gate
u_config.cfg_addr                        6  0.030  free
u_config.bus_word                        5  0.025  free
u_seed_buffer.mem_enable                 4  0.023  free
u_seed_buffer.row_pick                   4  0.023  free
u_seed_buffer.read_done                  4  0.023  free
u_seed_buffer.read_enable                4  0.022  free
u_input.ctl_beat                         3  0.022  free
u_seed_buffer.write_enable               4  0.021  free
===================================  =====  =====  ===========================================

Registers behind a gate
-----------------------

===================  =====  =============  ====
measure                all  behind a gate     %
===================  =====  =============  ====
registers             2063           1780  86.3
register power (mW)  2.453          0.893  36.4
===================  =====  =============  ====

Clock gates
-----------

=================================================  =====  =========  ================  ========  ========  ==========  ============
gate                                               gates  registers  enable duty       GCLK/CLK  gates mW  subtree mW  registers mW
=================================================  =====  =========  ================  ========  ========  ==========  ============
u_config.u_copy_gate.u_gate                            1        700  0.0001              0.0001     0.002       0.000         0.006
u_merge.u_data_gate.u_gate                             1        100  0.5704              0.5704     0.004       0.128         0.461
u_regs.g_kernel[*].g_byte[*].u_gate.u_gate            48        384  0.0004              0.0004     0.042       0.000         0.009
u_regs.g_pileup[*].g_byte[*].u_gate.u_gate            64        288  0.0004              0.0004     0.055       0.000         0.007
u_regs.g_short_table[*].u_line_period_gate.u_gate      2         12  0.0004              0.0004     0.002       0.000         0.000
u_regs.g_short_table[*].u_threshold_gate.u_gate        2         12  0.0004              0.0004     0.002       0.000         0.000
u_regs.u_address_gate.u_gate                           1         10  0.9750              0.9750     0.004       0.009         0.020
u_regs.u_data_gate.u_gate                              1         36  0.9752              0.9752     0.003       0.031         0.072
u_regs.u_halo_shift_gate.u_gate                        1          4  0.0004              0.0004     0.001       0.000         0.000
u_regs.u_read_gate.u_gate                              1         10  0.9989              0.9989     0.003       0.012         0.020
u_seed_buffer.g_memory[*].u_pin_gate.u_gate            4         64  0.0267 to 0.0935    0.0935     0.010       0.007         0.031
u_seed_buffer.u_shift_gate.u_gate                      1         64  0.4668              0.4668     0.005       0.068         0.175
u_seed_buffer.u_window_gate.u_gate                     1         80  0.1167              0.1167     0.003       0.023         0.076
u_seed_detect.u_record_gate.u_gate                     1         16  0.1236              0.1236     0.003       0.003         0.016
=================================================  =====  =========  ================  ========  ========  ==========  ============

GCLK/CLK is the highest transition rate at a gated clock over that at the gate's clock input.

Estimate at the operating point
-------------------------------

This is an estimate, not a sign-off figure. At the specification's operating point the processing is busy for 0.8192 of the cycles (192 of 200 line periods, each with 2,048 of 2,400 cycles busy), and in the workload for 0.5701, the duty of ``hist_in_valid``. Power that is clocked every cycle whatever the data is held constant. That is the clock tree not behind a gate, the clock gate cells, and the clock-only power of each register on the free clock, taken as the lowest internal power among free registers of the same cell and clock whose D pin never toggles in the workload. All other power is scaled by 1.4370, the ratio of the two busy fractions. The clock-only power of ``sg13g2_sdfrbpq_1`` on ``clk_axi`` is 2.472 uW, the lowest of 34 such registers. The clock-only power of ``sg13g2_sdfrbpq_1`` on ``clk_core`` is 4.988 uW, the lowest of 2 such registers. The clock-only power of ``sg13g2_sdfrbpq_2`` on ``clk_axi`` is 2.473 uW, the lowest of 4 such registers. The clock-only power of ``sg13g2_sdfrbpq_2`` on ``clk_core`` is 4.961 uW, the lowest of 2 such registers. Each partition holds 2.402 mW constant, by the same split of its own record in build/signoff/bin_slice.

====================================  ===========  ===========  ===========
class                                 workload mW  constant mW  estimate mW
====================================  ===========  ===========  ===========
clock tree not behind a gate                1.792        1.792        1.792
clock tree behind gates                     0.282        0.000        0.405
clock gates                                 0.136        0.136        0.136
registers behind a gate                     0.893        0.000        1.283
registers on the free clock                 1.561        1.240        1.701
combinational (incl. repair buffers)        1.402        0.000        2.015
delay cells                                 0.002        0.000        0.002
SRAMs                                       0.111        0.000        0.160
partitions                                 38.363        9.607       50.929
other                                       0.000        0.000        0.000
total                                      44.541       12.775       58.422
====================================  ===========  ===========  ===========

