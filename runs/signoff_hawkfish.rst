Sign-off of hawkfish
====================

One whole sign-off run of ``signoff/hawkfish.toml`` was made on the routed top of commit 9277dd3,
on eight cores, after the strip's run had passed on the same strip GDS and RTL. Before it, a
partial run of the structure and crossings checks had failed on two points of the
configuration, both mended there:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
            s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 4 crossings with no [[crossing]] entry: rst_axi_n (asynchronous) to
            u_axi_reset.stages[1], rst_core_n (asynchronous) to u_core_reset.stages[1]

The byte address bits are ignored by design (every register is 32 bits wide), and the two resets
enter their domains through the synchronizers, which are now listed as reset crossings in
functional mode. The whole run then passed:

::

    PASS  slack        42 of 42 items passed, 158 s
            note: timed by the project's Liberty views as given, not flat: bin_slice
    PASS  ir           2 of 2 items passed, 706 s
            note: static, with ideal supplies: VDD over its 25 pin shapes on TopMetal2
    PASS  lvs          11 of 11 items passed, 740 s
    PASS  drc          3 of 3 items passed, 857 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_cycles_per_pixel=8 bench_latency_cycles=34 synth_cells=4858 die_area_um2=6.77e+06
             cell_area_um2=2.2858e+05 power_mw=68.404 period_ns=8.68 setup_slack_ns=2.0578
             hold_slack_ns=0.083386 latency_spread_cycles=0
    SIGNOFF PASS hawkfish: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ==============
figure                                 hawkfish
=====================================  ==============
setup slack, worst corner (ns)         +2.058
hold slack, worst corner (ns)          +0.083
clock latency, slow (ns)               2.325
clock skew / port skew (ns)            0.151 / 0.107
clock slew at registers, typical (ps)  51.6
power on the workload (mW)             68.4, of which 15.45 in each strip
static IR drop, top grid (% of 1.2 V)  0.069
mutants caught                         bars met; one survivor in control logic
=====================================  ==============

What the run leaves out
-----------------------

- The top is timed with the strips as their Liberty views; flat timing across both levels is the
  project's own check (runs/flat_timing.rst).
- DRC leaves out the kit's extra rules (``[decks] extra_rules = false``), as a release run does
  for a design of over 10,000 cells; the strip's own run checked them. DRC and LVS take the
  strip and the kit's SRAMs as black boxes, the strip having passed both in its own run.
- The IR drop is taken with ideal supplies at the block's TopMetal2 pins, where the chip grid
  joins it; the drop of the chip grid above them is not included. With the strip's 0.044 % the
  block drops 0.11 % in all, against 3 %.
- The one mutant that survived at the top level (the strip's config-bus write enable stuck at 1
  in slice 3) changes nothing at the ports, because the top never drives a slice-3 address on the
  config bus while its valid is low.
