Bus plan
========

Every top-level bus of Hawkfish-FLS starts at a register or a port and ends at a register, a slice
pin or a port, so each crosses the top in one cycle of its clock with repeaters only. Logic lies
on the way in three places, all within the cycle. ``hist_valid`` leaves the acceptance logic of
``hf_input``, the AXI handshake inputs enter the handshake logic of ``hf_regs``, and the core
reset passes the bypass gate of its synchronizer. No top-level route crosses a slice. The slices
are stacked north to south between the west and east columns, and each bus reaches a slice at
the edge where its pins are.

The figures below were measured by ``make bus-report`` on the routed top of commit 9ffda41, the
layout at the fixed outline of 3.60 x 1.80 mm, whose layout sources are unchanged since. The report follows every bit from its pin through buffers,
inverters and delay cells to the first other cell, port or slice pin. It sums the routed wires of
the nets on the way by layer and by region of the floorplan: the west and east columns and the
channels north of, between and south of the slices.

Buses
-----

===========================  =====  ====================================  ================================  =======================================  ==============================
bus                          bits   from (register)                       to (register)                     stations                                 route
===========================  =====  ====================================  ================================  =======================================  ==============================
``hist_in_*`` to the input   101    ports, west edge                      ``hf_input`` port registers       53 delay cells, 106 repeaters            west column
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
``hist_out_*`` to the ports  101    ``hf_merge`` port registers           ports, east edge                  95 delay cells                           east column
clock, reset, scan enable    3      ``clk_core`` and ``scan_en`` ports,   the 101 ``hf_merge`` registers    clock tree buffers, reset and scan       through the channel between
to the east column                  the core reset synchronizer's                                           enable buffers                           slices 1 and 2 (clock, reset),
                                    bypass gate                                                                                                      2 and 3 (scan enable)
scan chains                  12     ports, south edge                     first and last scan flip-flops,   none                                     ``scan_in`` along the west
                                                                          or the slices' scan pins                                                   column and the channel between
                                                                                                                                                     slices 0 and 1, ``scan_out``
                                                                                                                                                     along the east column
``s_axi_*``, ``irq``         107    ports, south edge                     ``hf_regs`` registers             56 delay cells on the inputs             south end of the west column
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
``hist_*`` to slice 0           3 to 9             178        0            0            10933   6884    20085   2739    215
``hist_*`` to slice 1           2 to 6             124        0            0            5854    6039    11922   2962    0
``hist_*`` to slice 2           1 to 4             82         0            0            2314    3865    4677    7016    0
``hist_*`` to slice 3           2 to 6             127        0            0            3495    4971    12591   8758    0
``win_*`` to slice 0            1 to 5             185        0            2            11840   6604    21683   1205    448
``win_*`` to slice 1            1 to 4             205        0            1            14592   7412    22837   786     507
``win_*`` to slice 2            2 to 6             294        0            1            21706   10191   37169   2566    1262
``win_*`` to slice 3            2 to 7             408        0            1            28603   13986   56372   6590    1397
``ctl_*`` to slice 0            3 to 4             29         0            0            2300    934     4020    113     0
``ctl_*`` to slice 1            1 to 3             17         0            0            1713    679     2267    56      0
``ctl_*`` to slice 2            1 to 2             13         0            0            860     661     1781    366     0
``ctl_*`` to slice 3            3 to 4             29         0            0            2336    978     2978    553     0
``cfg_*`` to slice 0            3 to 11            135        0            0            7651    5281    19583   2270    513
``cfg_*`` to slice 1            1 to 7             99         0            0            5660    4095    14468   2088    331
``cfg_*`` to slice 2            1 to 4             52         0            0            2773    2675    7465    1973    331
``cfg_*`` to slice 3            1 to 4             41         0            0            1153    1962    5279    1428    156
``out_*`` from slice 0          0 to 3             28         0            0            705     2322    1625    0       48
``out_*`` from slice 1          0 to 1             13         0            0            178     1952    29      0       39
``out_*`` from slice 2          0 to 1             11         0            0            204     1894    15      0       39
``out_*`` from slice 3          0 to 1             9          0            0            148     1798    49      0       39
``hist_in_*``                   0 to 3             106        53           0            765     11581   1344    3650    16
``hist_out_*``                  0 to 3             17         95           0            1240    5687    1334    0       0
``s_axi_*`` inputs              0 to 2             6          56           0            1862    1565    241     0       0
``s_axi_*`` outputs, ``irq``    1 to 2             45         0            0            1067    1413    242     37      0
``scan_in``                     0 to 12            43         1            7            2201    3967    6203    1161    216
``scan_out``                    1 to 7             52         0            0            4434    659     5480    124     0
clock to the east column        18 to 19           45         0            7            496     267     790     5123    3087
reset to the east column        13 to 20           34         0            10           750     2735    1766    693     0
scan enable to the east column  15 to 22           31         0            9            908     3004    1635    611     0
==============================  =================  =========  ===========  ===========  ======  ======  ======  ======  =========

The bus signals run on Metal2 to Metal5, with short TopMetal1 pieces in both columns and 2.4 mm
of TopMetal1 on the clock's way to the east column. No bus wire runs on Metal1, where the pins
are reached through Via1, or on TopMetal2, which is kept for power. All but 10 of the repeaters
were inserted by the layout flow. The 10 others are inverters that synthesis put on
``hist_valid``, ``hist_beat`` and ``hist_addr``, and they are counted in every ``hist_*`` row.
The clock path is the clock tree, 18 or 19 buffers deep to every east-column register.

No wire of the top passes over a slice. Of the 9,929 routed signal nets of the top, no shape
reaches deeper into a slice outline than 0.58 um, which is a Metal3 landing on a slice pin, and
the slices' signal pins reach 0.72 um into the outline. The clock and the reset reach the east
column through the channel of 22.68 um between slices 1 and 2 (4.2 and 3.0 mm of wire in it), and
the scan enable through the channel between slices 2 and 3 (3.0 mm). Of their buffers, 7, 10 and
9 stand in those channels. ``scan_in`` runs 3.0 mm in the channel between slices 0 and 1 to the
east column's chain, with 7 buffers there. Apart from five ``win_*`` buffers and some 120 um of
``win_*`` wire in that channel, the other buses keep to the west and east columns.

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
* No other layout was measured, in particular none built after commit 9ffda41.
