Bus plan
========

Every top-level bus of Hawkfish-FLS starts at a register or a port and ends at a register, a slice
pin or a port, so each crosses the top in one cycle of its clock with repeaters only. Logic lies
on the way in three places, all within the cycle. ``hist_valid`` leaves the acceptance logic of
``hf_input``, the AXI handshake inputs enter the handshake logic of ``hf_regs``, and the core
reset passes the bypass gate of its synchronizer. No top-level route crosses a slice. The slices
are stacked north to south between the west and east columns, and each bus reaches a slice at
the edge where its pins are.

The figures below were measured by ``make bus-report`` on the routed top of commit 9277dd3, whose
layout sources are unchanged since. The report follows every bit from its pin through buffers,
inverters and delay cells to the first other cell, port or slice pin. It sums the routed wires of
the nets on the way by layer and by region of the floorplan: the west and east columns and the
channels north of, between and south of the slices.

Buses
-----

===========================  =====  ====================================  ================================  =======================================  ==============================
bus                          bits   from (register)                       to (register)                     stations                                 route
===========================  =====  ====================================  ================================  =======================================  ==============================
``hist_in_*`` to the input   101    ports, west edge                      ``hf_input`` port registers       a delay cell at each port, no repeater   west column
register                                                                  (``beat_data``, ``beat_valid``
                                                                          and the markers)
``hist_*`` to slice q        37     ``hf_input`` ``beat_data``            slice q pins, west edge           none, ``hist_valid`` passes the          west column to slice q's
                                    (``hist_bins``), the raster timer's                                     acceptance logic in the same cycle       west edge
                                    ``line_cycle`` and ``line_slot``
                                    (``hist_beat``, ``hist_addr``)
``win_*`` to slices          81     ``hf_seed_buffer`` ``win_col`` and    slice pins, west edge             none, all four slices load it in the     west column, fanned out north
                                    ``win_valid``                                                           same cycle                               and south
``ctl_*`` to slices          8      ``hf_input`` ctl registers            slice pins, west edge             none                                     as win_*
``cfg_*`` to slices          23     ``hf_config`` config bus register     slice pins, west edge             none                                     as win_*
``out_*`` from slice q       29     slice q output register, east edge    ``hf_merge`` port registers,      none                                     slice q's east edge to the
                                                                          east column                                                                east column
``hist_out_*`` to the ports  101    ``hf_merge`` port registers           ports, east edge                  59 hold delay cells                      east column
clock, reset, scan enable    3      ``clk_core`` and ``scan_en`` ports,   the 101 ``hf_merge`` registers    clock tree buffers, reset and scan       through the channel between
to the east column                  the core reset synchronizer's                                           enable buffers                           slices 1 and 2
                                    bypass gate
scan chains                  12     ports, south edge                     first and last scan flip-flops,   none                                     ``scan_in`` along the west
                                                                          or the slices' scan pins                                                   column and the channel south
                                                                                                                                                     of slice 3, ``scan_out``
                                                                                                                                                     along the east column
``s_axi_*``, ``irq``         107    ports, south edge                     ``hf_regs`` registers             57 hold delay cells on the inputs        south end of the west column
===========================  =====  ====================================  ================================  =======================================  ==============================

Slices 1 to 3 drive the same ``out_valid`` and markers as slice 0, which alone is used, so five
``out_*`` nets of each of those slices end at the slice pin and have no wire. Chains 0 to 7 run
between the ports and the slices' scan pins, two per slice, and chains 8 to 11 between the ports
and the top's own flip-flops. Of the 65 ``s_axi_*`` inputs, the byte address bits
``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` are read by no logic. The other 42 AXI bits are
outputs, ``irq`` included.

Repeaters and layers
--------------------

Repeaters per bit count the buffers and inverters between the two ends of one bit. The next three
columns count each cell once per bus, the last of them the repeaters and delay cells that stand
in the channels between the two columns. Wire lengths are in um, summed over the routed centre
lines of all nets of the bus.

==============================  =================  =========  ===========  ===========  ======  ======  ======  ======  =========
bus                             repeaters per bit  repeaters  delay cells  in channels  Metal2  Metal3  Metal4  Metal5  TopMetal1
==============================  =================  =========  ===========  ===========  ======  ======  ======  ======  =========
``hist_*`` to slice 0           4 to 8             176        0            0            10614   6985    19969   4425    211
``hist_*`` to slice 1           2 to 7             120        0            0            6042    5186    11392   4822    156
``hist_*`` to slice 2           1 to 6             83         0            0            1804    4331    4703    6434    221
``hist_*`` to slice 3           3 to 7             138        0            0            3043    6158    12865   8800    323
``win_*`` to slice 0            1 to 6             212        0            0            12294   7248    23544   616     642
``win_*`` to slice 1            1 to 5             211        0            0            11348   7551    23936   655     426
``win_*`` to slice 2            2 to 6             308        0            0            21365   10196   39306   1222    1393
``win_*`` to slice 3            3 to 8             435        0            1            28750   13140   56993   3211    1903
``ctl_*`` to slice 0            3 to 4             30         0            0            2148    1075    3597    105     322
``ctl_*`` to slice 1            2 to 3             17         0            0            1033    805     2333    72      0
``ctl_*`` to slice 2            1 to 3             13         0            0            938     680     1573    141     0
``ctl_*`` to slice 3            3 to 5             28         0            0            1176    1099    4486    402     0
``cfg_*`` to slice 0            4 to 7             127        0            0            12707   4273    16334   968     459
``cfg_*`` to slice 1            2 to 5             92         0            0            8663    3546    12372   905     459
``cfg_*`` to slice 2            1 to 4             55         0            0            5502    2511    6707    827     459
``cfg_*`` to slice 3            1 to 3             33         0            0            1310    1345    3355    550     318
``out_*`` from slice 0          1 to 2             34         0            0            1078    2781    1348    827     48
``out_*`` from slice 1          0 to 1             24         0            0            190     2620    66      454     39
``out_*`` from slice 2          0 to 1             24         0            0            195     2637    67      338     39
``out_*`` from slice 3          0 to 1             24         0            0            143     2123    76      932     39
``hist_in_*``                   0                  0          101          0            770     13685   765     2408    23
``hist_out_*``                  0 to 3             123        59           0            1959    7045    1992    2       0
``s_axi_*`` inputs              0 to 2             6          57           0            1524    1030    388     0       0
``s_axi_*`` outputs, ``irq``    1                  42         0            0            1006    1402    209     112     0
``scan_in``                     0 to 12            45         1            10           1497    1043    5571    4028    0
``scan_out``                    1 to 13            53         0            0            4445    778     4812    1       0
clock to the east column        16                 40         0            5            494     264     1228    3756    2388
reset to the east column        23 to 32           70         0            17           2427    403     4722    3169    0
scan enable to the east column  17 to 23           34         0            9            1147    2163    1961    1984    0
==============================  =================  =========  ===========  ===========  ======  ======  ======  ======  =========

The bus signals run on Metal2 to Metal5, with short TopMetal1 pieces in both columns and 2.4 mm
of TopMetal1 on the clock's way to the east column. No bus wire runs on Metal1, where the pins
are reached through Via1, or on TopMetal2, which is kept for power. All but 12 of the repeaters
were inserted by the layout flow. The 12 others are inverter pairs that synthesis put on
``hist_valid``, ``hist_beat`` and ``hist_addr``, and they are counted in every ``hist_*`` row.
The clock path is the clock tree, 16 buffers deep to every east-column register.

No wire of the top passes over a slice. Of the 10,714 routed signal nets of the top, no shape
reaches deeper into a slice outline than 0.58 um, which is a Metal3 landing on a slice pin, and
the slices' signal pins reach 0.72 um into the outline. The clock, reset and scan enable reach
the east column through the 30 um channel between slices 1 and 2, about 3.0 mm of wire each, and
31 of their buffers stand in that channel. ``scan_in`` runs 3.0 mm in the channel south of
slice 3, with 10 buffers there. Apart from one ``win_*`` buffer and 46 um of ``win_*`` wire in the
channel between slices 2 and 3, the other buses keep to the west and east columns.

What was not measured
---------------------

* Timing of the buses. Their slack, transitions and loads are judged by the top's sign-off and by
  the flat timing across both levels, not by this report.
* Anything inside a slice. The report stops at the slice pins, so the slice input and output
  registers are taken from the slice's own design.
* The clock, reset and scan enable rows cover the paths to the east-column registers only, not
  the rest of their trees nor the slices' pins.
* A net that drives several slices is counted in the row of each slice that it reaches, so the
  rows do not add up to the top's wire length. Vias and the router's patches are left out of the
  lengths.
* The route column names the regions of the floorplan in which a bus's wires lie, not its tracks.
* Synthesis inverters are told from the flow's cells by their instance names.
* No other layout was measured, in particular none built after commit 9277dd3.
