Integration notes
=================

These notes are for the chip team that places Hawkfish-FLS. The block is one hard macro
``hawkfish`` that contains four placements of the partition ``bin_slice``. Its ports, registers
and reset behaviour are in the interface specification; its floorplan and clocking in the design
plan.

Views
-----

``make hawkfish`` builds the top from its RTL to ``build/hawkfish/final.gds``; ``make signoff``
also runs the sign-off of both levels and the project's own checks. The hand-off views are all
generated, never committed:

=============  ===============================================  ==========================================
view           file                                             made by
=============  ===============================================  ==========================================
GDS            build/hawkfish/final.gds                         KLayout stream of the routed DEF, with the
                                                                strip's GDS and the kit's cells and SRAMs
DEF            build/hawkfish/final.def                         routing stage
netlist        build/hawkfish/final.v, build/bin_slice/final.v  routing stage (the strip is a black box in
                                                                the top's netlist)
SPEF           build/hawkfish/final.spef, bin_slice/final.spef  routing stage, nominal RC
SDC            constraints/hawkfish_func.sdc, _shift.sdc        committed
LEF, Liberty   build/bin_slice/views/                           the strip's abstract and its slow, typical
                                                                and fast timing views
=============  ===============================================  ==========================================

``make handoff`` builds the top's own abstract (``build/hawkfish/views/hawkfish.lef``) and its
slow, typical and fast timing views (``hawkfish_CORNER.lib``), each corner in a session of its
own, from the routed database and its extracted wires, and lists the hand-off files. These views
were built once on the layout of commit 9277dd3; the sign-off has not judged them.

Clocks
------

* ``clk_core`` arrives on the west edge at 115.2 MHz. ``clk_axi`` arrives on the south edge and
  must be ``clk_core`` divided by two, with rising edges aligned at the block's pins. The block
  times the two together with no exception, so the divider's output must be balanced against
  ``clk_core`` by the chip's clock tree.
* Port budgets count from the mean clock arrival at the block's registers. The chip's tree
  should balance this block's registers with its neighbours'; the mean insertion delay of the
  block's own trees is about 2.3 ns at the slow corner and 1.0 ns at the fast one (clock tree
  record in runs/).
* In shift mode both clocks run at 25 MHz, and each domain has chains of its own.

Resets and test
---------------

* ``rst_core_n`` and ``rst_axi_n`` may be asserted at any time and are released inside the block
  through synchronizers. The chip must keep them low for at least two edges of their clock.
* ``scan_en`` and ``test_mode`` must be tied low in functional mode. Twelve chains run from
  ``scan_in[11:0]`` to ``scan_out[11:0]``: 0 to 7 through the slices (1,429 flip-flops each),
  8 and 9 through the top's core domain (575 each), 10 through its remaining core flip-flops
  (102) and 11 through the AXI domain (811).

Power
-----

The block has one supply, VDD and VSS at 1.2 V nominal. Its top grid runs horizontally on
TopMetal2, which is where the chip grid must connect. The static IR drop limit is 3% per rail in
all, shared as 1.0% for the top's grid and 2.0% inside each slice.
