Bus plan
========

Every top-level bus of Hawkfish-FLS starts and ends at a register, so each crosses the top in one
core cycle with repeaters only. No top-level route crosses a slice: the slices are stacked north
to south between the west and east columns, and each bus reaches a slice at the edge where its
pins are. This note lists the buses as built, with their stations, repeaters and layers.

Buses
-----

===========================  =====  ====================================  ================================  =======================================  ==============================
bus                          bits   from (register)                       to (register)                     stations                                 route
===========================  =====  ====================================  ================================  =======================================  ==============================
hist_in_* to the seed        101    ports, west edge                      ``hf_input`` input register at    the port register only                   west column
detector                                                                  the pins
hist_* to slice q            37     ``hf_input`` input register and       slice q input register, west      none between: the acceptance logic and   west column to slice q's
                                    schedule check                        edge                              repeaters share the cycle                west edge
win_* to slices              81     ``hf_seed_buffer`` column register    slice input registers, west edge  none; all four slices load it in the     west column, fanned out north
                                                                                                            same cycle                               and south
ctl_* to slices              9      ``hf_input`` ctl register             slice input registers             none                                     as win_*
cfg_* to slices              23     ``hf_config`` config bus register     slice input registers             none                                     as win_*
out_* from slice q           29     slice q output register, east edge    ``hf_merge`` port register, east  none                                     slice q's east edge to the
                                                                          column                                                                     east column
clock, reset, scan enable    3      ports and the core reset              east-column registers             clock tree buffers, reset and scan       along the channel south of
to the east column                  synchronizer                                                            buffers                                  slice 3
scan chains                  12     ports, south edge                     first and last scan flip-flops    none                                     south edge to each region
s_axi_*, irq                 ~110   ports, south edge                     ``hf_regs`` registers beside the  none                                     south end of the west column
                                                                          pins
===========================  =====  ====================================  ================================  =======================================  ==============================

Layers and repeaters
--------------------

The top routes signals on Metal1 to TopMetal1 and keeps TopMetal2 for the horizontal power
straps. Repeaters are placed by the timing repair of the top's flow and are counted per bus in
the run records.
