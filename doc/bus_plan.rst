Bus plan
========

Every top-level bus of Hawkfish-FLS starts at a register or a port and ends at a register, a clock
gate, a slice pin or a port, so each crosses the top in one cycle of its clock with repeaters
only. Logic lies on the way in four places, all within the cycle. ``hist_valid`` leaves the
acceptance logic of ``hf_input``, the AXI handshake inputs enter the handshake logic of
``hf_regs``, the core reset passes the bypass gate of its synchronizer, and the ``out_valid`` of
slice 0 reaches the enable of the output data gate (``u_merge.u_data_gate``) through logic. No
top-level route crosses a slice. The slices are stacked north to south between the west and east
columns, and each bus reaches a slice at the edge where its pins are.

The figures below were measured by ``make bus-report`` on the routed top of release 1.1 (layout
sources of commit a696474), the layout at the fixed outline of 3.60 x 1.80 mm. The report follows
every bit from its pin through buffers, inverters and delay cells to the first other cell, port
or slice pin. It sums the routed wires of the nets on the way by layer and by region of the
floorplan: the west and east columns and the channels north of, between and south of the slices.

Buses
-----

===========================  =====  ====================================  ================================  =======================================  ==============================
bus                          bits   from (register)                       to (register)                     stations                                 route
===========================  =====  ====================================  ================================  =======================================  ==============================
``hist_in_*`` to the input   101    ports, west edge                      ``hf_input`` port registers       101 repeaters, one per bit               west column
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
``out_*`` from slice q       29     slice q output register, east edge    ``hf_merge`` port registers,      none, ``out_valid`` of slice 0 passes    slice q's east edge to the
                                                                          east column, and for slice 0      logic to the gate in the same cycle      east column
                                                                          the enable of the output data
                                                                          gate (``u_merge.u_data_gate``)
``hist_out_*`` to the ports  101    ``hf_merge`` port registers           ports, east edge                  107 repeaters                            east column
clock, reset, scan enable    3      ``clk_core`` and ``scan_en`` ports,   the 101 ``hf_merge`` registers,   clock tree buffers, reset and scan       through the channel between
to the east column                  the core reset synchronizer's         the output data gate (clock and   enable buffers                           slices 1 and 2
                                    bypass gate                           scan enable), the clock only
                                                                          the gate and ``hist_out_valid``
scan chains                  12     ports, south edge                     first and last scan flip-flops,   none                                     ``scan_in`` along the west
                                                                          or the slices' scan pins                                                   column and the channel between
                                                                                                                                                     slices 0 and 1, ``scan_out``
                                                                                                                                                     along the east column
``s_axi_*``, ``irq``         107    ports, south edge                     ``hf_regs`` registers             26 delay cells on the inputs             south end of the west column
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
``hist_*`` to slice 0           3 to 9             181        0            0            12320   6478    17902   3475    418
``hist_*`` to slice 1           2 to 6             122        0            0            6268    5371    10168   3855    0
``hist_*`` to slice 2           1 to 5             80         0            0            1366    3922    2677    6335    0
``hist_*`` to slice 3           2 to 7             130        0            0            3103    5276    11707   8114    178
``win_*`` to slice 0            1 to 5             184        0            4            10093   6966    20522   928     0
``win_*`` to slice 1            1 to 3             187        0            4            8829    7654    23930   1154    0
``win_*`` to slice 2            2 to 7             330        0            4            20029   11085   43318   2082    410
``win_*`` to slice 3            3 to 9             439        0            4            27700   14325   60373   3489    1401
``ctl_*`` to slice 0            3 to 5             30         0            0            1996    1148    4193    72      0
``ctl_*`` to slice 1            2 to 3             17         0            0            1410    769     2348    40      0
``ctl_*`` to slice 2            1 to 3             16         0            0            819     670     1868    137     0
``ctl_*`` to slice 3            3 to 5             32         0            0            1278    1024    4065    205     220
``cfg_*`` to slice 0            3 to 8             141        0            1            8503    5363    20051   2529    109
``cfg_*`` to slice 1            2 to 6             103        0            0            6173    4292    15311   2285    109
``cfg_*`` to slice 2            2 to 4             60         0            0            3330    2835    8084    2193    109
``cfg_*`` to slice 3            1 to 4             44         0            0            2030    2015    4242    1318    0
``out_*`` from slice 0          0 to 3             18         0            0            466     2135    1739    0       44
``out_*`` from slice 1          0 to 1             8          0            0            208     1767    16      0       39
``out_*`` from slice 2          0 to 1             12         0            0            201     1820    13      0       38
``out_*`` from slice 3          0 to 1             8          0            0            161     1779    21      0       38
``hist_in_*``                   1                  101        0            0            634     12299   1634    2672    7
``hist_out_*``                  1 to 3             107        0            0            1334    6270    1040    0       0
``s_axi_*`` inputs              0 to 3             90         26           0            1952    1408    214     62      0
``s_axi_*`` outputs, ``irq``    1 to 2             45         0            0            1182    1315    509     38      0
``scan_in``                     1 to 12            41         0            7            2483    3955    5345    1092    441
``scan_out``                    1 to 7             53         0            0            6242    593     3566    159     0
clock to the east column        11 to 17           17         0            4            18      64      257     3971    652
reset to the east column        14 to 22           32         0            10           775     1588    1311    1753    0
scan enable to the east column  23 to 31           40         0            16           843     3306    1760    457     0
==============================  =================  =========  ===========  ===========  ======  ======  ======  ======  =========

The bus signals run on Metal2 to Metal5, with short TopMetal1 pieces in both columns and 0.65 mm
of TopMetal1 on the clock's way to the east column. No bus wire runs on Metal1, where the pins
are reached through Via1, or on TopMetal2, which is kept for power. All but 10 of the repeaters
were inserted by the layout flow. The 10 others are inverters that synthesis put on
``hist_valid``, ``hist_beat`` and ``hist_addr``, and they are counted in every ``hist_*`` row.
The clock path is the clock tree, 11 to 17 buffers deep to the output data gate
(``u_merge.u_data_gate``) and the ``hist_out_valid`` register.

No wire of the top passes over a slice. Of the 9,736 routed signal nets of the top, no shape
reaches deeper into a slice outline than 0.58 um, which is a Metal3 landing on a slice pin, and
the slices' signal pins reach 0.72 um into the outline. The clock, the reset and the scan enable
reach the east column through the channel of 22.68 um between slices 1 and 2 (3.4, 3.0 and 3.0 mm
of wire in it). Of their buffers, 4, 10 and 16 stand in that channel. ``scan_in`` runs 3.0 mm in
the channel between slices 0 and 1 to the east column's chain, with 7 buffers there. The other
buses keep to the west and east columns, apart from some ``win_*`` and ``cfg_*`` wire. Every
``win_*`` row has 4 buffers in the channels and 276 to 315 um of wire in the channel between
slices 0 and 1, and the row of slice 3 has another 62 um between slices 2 and 3. The ``cfg_*``
rows have 31 to 38 um of wire in the channel between slices 1 and 2, and the row of slice 0 also
has 102 um between slices 0 and 1 and one buffer in a channel.

What was not measured
---------------------

* Timing of the buses. Their slack, transitions and loads are judged by the top's sign-off and by
  the flat timing across both levels, not by this report.
* Anything inside a slice. The report stops at the slice pins, so the slice input and output
  registers are taken from the slice's own design.
* The clock, reset and scan enable rows cover the paths to the east-column registers and the
  output data gate only, not the gated clock behind it, the rest of their trees nor the slices'
  pins.
* A net that drives several slices is counted in the row of each slice that it reaches, so the
  rows do not add up to the top's wire length. Vias and the router's patches are left out of the
  lengths.
* The route column names the regions of the floorplan in which a bus's wires lie, not its tracks.
* Synthesis inverters are told from the flow's cells by their instance names.
* No other layout was measured, in particular none built after commit a696474.
