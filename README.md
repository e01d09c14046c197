# Hawkfish-FLS

Hawkfish-FLS is the retroreflector flare suppressor of a flash-lidar processor. It takes the
histogram stream of a 256 x 192 SPAD array (64 time bins of 12-bit counts per pixel, eight 96-bit
beats), finds the pixels that a retroreflector saturates, and subtracts from every pixel the lens
halo that those seeds plant in its 5 x 5 neighbourhood, with a symmetric kernel chosen per range
zone. Each bin leaves two line periods and 34 cycles after it entered, on a stream that never
stalls. Software sets it up through an AXI4-Lite slave.

The block is built in IHP SG13G2 at 115.2 MHz with two levels: the top `hawkfish` and the
partition `bin_slice`, placed four times, each with four bin lanes and three 512x64 SRAMs. The top
holds the input checks and raster timer, the seed detector, the seed line buffer (four 512x16
SRAMs), the register file, the configuration copies and the output merge.

![hawkfish layout](runs/hawkfish_layout.png)

**Status: signed off at the fixed outline, release 1.0 (tag `v1.0`).** Both levels were rebuilt from their RTL
on the 3.60 x 1.80 mm die that the locked limits fix (6.48 mm2, aspect ratio 2.0, 52.3% flat
starting utilization) and ended in SIGNOFF PASS: bin_slice with 28 checks and hawkfish with 30,
including the levels check and the locked goals on latency and outline. The project's own checks
passed on the same layout: flat timing of both levels, scan shift through all twelve chains, the
four-state reset check, the latency of each slice in RTL and routed netlist, and the hand-off view
check. A clean `make signoff SIGNOFF_FLAGS=--release` of commit 25d79f5 gave the same figures
(runs/release.rst). Records: runs/closure_outline.rst and runs/release.rst.

## Targets and results

Figures come from the sign-off runs on the layout of commit 9ffda41 (layout sources unchanged
since), which the clean release run of commit 25d79f5 reproduced exactly. Timing is at the
slow corner (1.08 V, 125 C, max RC) with 5% OCV unless the fast corner (min RC) is named.

| target (specification) | measured | where |
|---|---|---|
| core period 8.68 ns, setup uncertainty 0.26 ns, at both levels | bin_slice setup slack +0.758 ns; hawkfish +1.155 ns (strips by their views) | sign-off of each level |
| hold, uncertainty 0.05 ns, slow and fast corners | bin_slice +0.036 ns; hawkfish +0.038 ns, both at the fast corner | sign-off of each level |
| flat timing across both levels, all four placements, extracted parasitics | setup +0.712 ns, hold +0.043 ns (fast), no negative slack | `make flat-timing` |
| west input delay 3.5 ns, east output delay 4.3 ns, AXI4-Lite 9.5 ns | budgets in the SDC, held to the limits by sign-off's sdc check; met in the top's sign-off, port skew 0.105 ns | sign-off of hawkfish |
| port budgets per partition | bin_slice inputs 4.8 ns, outputs 4.6 ns, reset 3.5 ns; met in the strip's sign-off and flat | signoff/bin_slice.toml, `make flat-timing` |
| latency two line periods plus at most 37 cycles, constant, equal across slices | 34 cycles in every slice, in RTL and in the routed netlist (table below) | bench, `make latency-netlist` |
| throughput one pixel per 8 cycles | 8.000 cycles per pixel | bench workload |
| static IR drop 3% per rail: 2.0% in a slice, 1.0% at the top | bin_slice 0.038% (ideal supply at its pins); hawkfish 0.072% (ideal supply at its TopMetal2 pins) | sign-off of each level |
| die fixed at RTL freeze, 52% starting utilization (locked: 6.40 to 6.56 mm2, aspect 1.9 to 2.1) | 3600 x 1800 um, 6.48 mm2, aspect 2.0; 52.3% of the core | sign-off goals, `make check-floorplan-top` |
| about 77,000 cells (estimate) | 84,894 after synthesis of the frozen RTL; 104,560 placed with trees, repair and delay cells | design plan, Units |
| 16 SRAMs | 12 x 512x64 in the slices, 4 x 512x16 at the top | layout |

| slice | latency, RTL | latency, routed netlist of 9ffda41 (`make latency-netlist`) |
|---|---|---|
| 0 | 2 x LINE_PERIOD + 34 | 2 x LINE_PERIOD + 34 |
| 1 | 2 x LINE_PERIOD + 34 | 2 x LINE_PERIOD + 34 |
| 2 | 2 x LINE_PERIOD + 34 | 2 x LINE_PERIOD + 34 |
| 3 | 2 x LINE_PERIOD + 34 | 2 x LINE_PERIOD + 34 |

## Build and test

| command | does |
|---|---|
| `make ci` | the continuous-integration test: sign-off's lock, design, bench, coverage and mutants checks; `bin_slice` through global placement with its floorplan and scan check and fault case, and the equivalence proof; the top's floorplan check on its floorplan and global placement, and its fault case; the four-state reset check and its fault case; sign-off's early checks of both levels |
| `make bin_slice`, `make views`, `make hawkfish` | each level from its RTL to `build/BLOCK/final.gds`, and the strip's LEF and timing views |
| `make handoff` | each level's hand-off set in `build/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC per mode and port budgets, with a manifest of checksums |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each, and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make flat-timing`, `make scan-check`, `make latency-netlist` | flat timing of both levels, scan shift through the routed netlists, and the latency of each slice in RTL and routed netlist |
| `make handoff-check` | each level's Liberty port arcs against routed timing at three corners, and its LEF against the routed DEF |
| `make reset-check`, `make reset-check-netlist` | the four-state reset check on the RTL and on the synthesized netlists |
| `make bus-report` | the bus plan's figures from the routed top |
| `make drc-extra` | the kit's DRC deck, extra rules included, on the top's GDS (over an hour) |
| `make pictures` | the layout pictures in `runs/` |

`THREADS=N` sets the threads of every layout and synthesis tool (8 by default). `build/` may be a
link to a folder elsewhere; every stage rebuilds from committed files.

## Tools

The project needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and the OpenROAD flow scripts'
platform copy of it (`$FLOW_HOME/platforms/ihp-sg13g2`), the machine's sign-off command `signoff`
(which judges every check of a level; the project neither wraps nor copies it), the team's
synthesis, layout, simulation and equivalence tools, and OpenROAD, Verilator, Yosys and KLayout.
The team tools, their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst); nothing outside `tools/` names them.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with the function, schedule, memories, clocks,
  floorplan and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and the outcome wherever
  requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings, their fixes and the tests
  that cover them.
- [doc/bus_plan.rst](doc/bus_plan.rst): the top-level buses with their stations, repeaters and layers.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [runs/runs.rst](runs/runs.rst): the table of runs, with a record of each run that decided something.

## Closed and open

Closed in this release: the outline fixed at 52%, flow timing correlated with the sign-off (the
strip's setup gap went from 0.26 ns optimistic to 0.05 ns pessimistic), hold at its causes (552
delay cells against 1,864 before), the dead drivers of replaced scan outputs, the top's hand-off
views with their own check, the bus plan as built, and the kit's extra DRC rules on the top's GDS
(no marker).

Open:

- Density: the block carries no metal or Activ fill, and the kit's density rules (global 35% on
  Metal1 to Metal5 and Activ, 25% on the top metals and in every 800 um window) fail on the top's
  GDS (`make drc-extra`, runs/release.rst). The sign-off does not judge density. The kit's extra
  rules found nothing there.
- The same deck finds Metal1 pin shapes off the 5 nm grid inside the kit's SRAM layouts (2,048
  markers, none outside the SRAMs).
- The IR drop figures assume ideal supplies at each level's pins; the chip grid above the
  block's TopMetal2 pins is not included.
- Port inputs and outputs keep 523 of the 552 delay cells, because their budgets have a minimum
  delay of 0 at the mean clock arrival; no early clock on the input registers was tried.
- Ten mutants survive the bench: nine in the strip (4 of 30 and 5 of 20 in the sign-off's two
  sets) and one at the top (1 of 20). Each was read as redundant logic that no port shows.
- The top's hand-off timing views time the functional mode only. With `test_mode` free, the
  Liberty writer's setup arc of `rst_core_n` through the test bypass came out 14 to 18 ps
  pessimistic against routed timing.
- Building `clk_axi` 0.03 ns late at the fast corner makes it 0.44 ns late at the slow one, which
  sets the top's worst setup path (+1.155 ns, from the AXI registers into the seed detector).

## RTL freeze

The RTL is frozen at commit a9e943f (four lanes); a later RTL change needs a reason from a report,
a review or a failing test, named in its commit. At the first synthesis of the frozen RTL:

| level | standard cells | standard-cell area | SRAMs | SRAM area |
|---|---|---|---|---|
| bin_slice (each of four) | 20,007 | 304,752 um2 | 3 x 512x64 | 450,307 um2 |
| hawkfish (own logic) | 4,866 | 130,016 um2 | 4 x 512x16 | 181,237 um2 |
| whole design | 84,894 | 1.349 mm2 | 16 | 1.982 mm2 |

At 52% starting utilization the 3.331 mm2 of cells and SRAMs need a core of 6.41 mm2. The die is
3.60 x 1.80 mm with a core of 6.375 mm2 (52.3%), as the design plan derives it.
