Clock trees at both levels
==========================

These runs added the tree stage (``flow/BLOCK/cts.tcl``) to both levels, on the strip with four
lanes (20,007 cells after synthesis) and the top with 4,866. Both stages load the slow and fast
corners together for repair. The trees use clusters of at most eight sinks, the kit's fanout
limit, and a skew bound of 150 ps.

Strip: the lanes region fenced out the tree
-------------------------------------------

The first tree on the strip had a latency of 1.31 to 2.47 ns at the slow corner, and slews of
up to 0.59 ns at the clock pins of the kernel registers. The tree's buffers for the lanes stood
1,000 um west of their registers:

::

    clkbuf_leaf_8_u_kernel__001_ at 1584000 41580 sg13g2_inv_8
       -> u_kernel.halo_shift\[3\]$_DFF_PN0_ 2584320 113400
    [INFO CTS-0901]  Latency 1311.3 - 2467.4 ps, skew 1156.1 ps, largest slew at a register 551.3 ps

The region that guides the lanes, window and kernel into the east end keeps every cell outside
its group out, and tree and repair cells join no group. After placement, no such cell stood east
of x = 1,593 um, and 1,135 of them were packed against the region's west border. The output
buffers of ``out_*`` stood 1.4 mm from their pins on the east edge.

The regions are now dropped at the start of detailed placement (``release_guides``), once global
placement has put the lanes in the east end.

=========================================== ================ ================
Strip, slow corner, placement estimates     region kept      region released
=========================================== ================ ================
register clock latency (ns)                 1.31 to 2.47     1.44 to 1.57
largest slew at a register (ps)             551              98
setup WNS after the tree's repair (ns)      +0.51            +0.77
=========================================== ================ ================

SRAM clock ahead of the registers
---------------------------------

A latency of -0.8 ns is set on the SRAMs' clock pins and built into the tree as skew. On the
routed strip (flow extraction) the SRAMs are clocked 0.77 ns ahead of the registers at the slow
corner and 0.34 ns at the fast one:

::

    clock clk at slow: 2858 registers, arrival 1.449 to 1.557 ns, mean 1.496, spread 0.108
    clock clk at slow: 3 macros, arrival 0.682 to 0.746 ns, mean 0.724, spread 0.064
    clock clk at fast: 2858 registers, arrival 0.645 to 0.715 ns, mean 0.673, spread 0.070
    clock clk at fast: 3 macros, arrival 0.306 to 0.344 ns, mean 0.331, spread 0.038

Hold repair with a margin of 0.1 ns then put 77 cells ahead of the SRAM pins of each strip, and
126 ahead of flip-flops. The seed SRAMs at the top, clocked 0.8 ns ahead in the same way, need
none. All hold cells of the chip come to 1,864 (203 in each strip, 1,052 at the top), within the
budget of 2,000.

Top: trees level with the strips
--------------------------------

The tree builder takes each strip's clock pin with the internal latency of its timing view, so
the core tree came out level with the strips without further steps. clk_axi has no strips behind
it and ended 1.1 ns early, so a chain of buffers at its port (``match_tree_latency``) delays it
until its registers' mean arrival is nearest that of clk_core at both corners.

The first chain was chosen on placement estimates, which price the core tree's long trunks some
0.25 ns slower than they route. On the routed top clk_axi then came 0.30 ns late at the slow
corner. The chain is now chosen on global routes, in the tree stage before hold repair and again
in the routing stage.

=========================================== ==================== ====================
Top, extracted, mean register arrival (ns)  chain on placement   chain on global routes
=========================================== ==================== ====================
clk_core, slow / fast                       2.715 / 1.184        2.292 / 0.974
clk_axi, slow / fast                        3.017 / 1.275        2.202 / 0.929
clk_axi against clk_core, slow / fast       +0.302 / +0.091      -0.090 / -0.045
=========================================== ==================== ====================

In the last run the strips' clock pins are reached at 0.76 to 0.79 ns (slow) and 0.33 ns (fast),
and the strips' views give a mean register latency of 1.429 and 0.648 ns, so the strips'
registers stand at 2.20 and 0.98 ns against 2.29 and 0.97 ns for the top's core registers.

The sign-off's clocks check passed at both levels (10 of 10 and 16 of 16 items):

::

    bin_slice  clock_latency_ns 1.622  clock_skew_ns 0.132  port_skew_ns 0.050  clock_slew_ps 59.9
    hawkfish   clock_arrival clk_core / clk_axi, slow 2.325 / 2.229, fast 0.967 / 0.926
               clock_skew_ns 0.151  port_skew_ns 0.107  clock_slew_ps 51.6

Not checked
-----------

The match between the strips' registers and the top's is read from the views, not from flat
timing across both levels, which has not been run. The chain's buffers have a slow-to-fast delay
ratio (2.35) above the core tree's (2.0 to 2.2), so clk_axi cannot be level at both corners at
once; hundreds of crossing bits from the AXI registers to their core copies then get hold cells,
most of the 1,052 at the top.
