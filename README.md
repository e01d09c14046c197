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

**Status: release 1.1, signed off.** Release 1.1 takes back the power and cells that nothing
needed: clock gates on the lanes, the shift registers, the result buffer and the delay lines, the
input registers clocked early for hold at the ports, and tie cells shared between nearby pins.
Both levels were rebuilt from their RTL on the fixed 3.60 x 1.80 mm die and ended in SIGNOFF PASS
(bin_slice 29 checks, hawkfish 30), with the locked limits and goals and the power goals of this
release; the project's own checks passed on the same layout. A clean `make signoff
SIGNOFF_FLAGS=--release` of commit e6a3449 rebuilt the same layout and passed, with the cell
budget, in 51 minutes (runs/power_recovery.rst). Release 1.0 is commit dee11f1
(records: runs/closure_outline.rst, runs/release.rst); release 1.1 is recorded in
runs/power_recovery.rst.

## Targets and results

Figures come from the sign-off runs on the layout of commit a696474 (layout sources unchanged
since). Timing is at the slow corner (1.08 V, 125 C, max RC) with 5% OCV unless the fast corner
(min RC) is named. Power is the sign-off's, at the typical corner on the bench's workload.

| target | measured | where |
|---|---|---|
| core period 8.68 ns, setup uncertainty 0.26 ns, at both levels | bin_slice setup slack +0.400 ns; hawkfish +1.912 ns (strips by their views) | sign-off of each level |
| hold, uncertainty 0.05 ns, slow and fast corners | bin_slice +0.074 ns; hawkfish +0.038 ns, both at the fast corner | sign-off of each level |
| flat timing across both levels, all four placements, extracted parasitics | setup +0.405 ns, hold +0.035 ns (fast), no negative slack | `make flat-timing` |
| west input delay 3.5 ns, east output delay 4.3 ns, AXI4-Lite 9.5 ns | budgets in the SDC, held to the limits by sign-off's sdc check; met in the top's sign-off, port skew 0.152 ns | sign-off of hawkfish |
| port budgets per partition | bin_slice inputs 4.8 ns, outputs 4.6 ns, reset 3.5 ns; met in the strip's sign-off (port skew 0.203 ns) and flat | signoff/bin_slice.toml, `make flat-timing` |
| latency two line periods plus at most 37 cycles, constant, equal across slices | 34 cycles in every slice, in RTL and in the routed netlist (table below) | bench, `make latency-netlist` |
| throughput one pixel per 8 cycles | 8.000 cycles per pixel | bench workload |
| static IR drop 3% per rail: 2.0% in a slice, 1.0% at the top | bin_slice 0.052% (ideal supply at its pins); hawkfish 0.047% (ideal supply at its TopMetal2 pins) | sign-off of each level |
| die fixed at RTL freeze, 52% starting utilization (locked: 6.40 to 6.56 mm2, aspect 1.9 to 2.1) | 3600 x 1800 um, 6.48 mm2, aspect 2.0; 52.3% of the core | sign-off goals, `make check-floorplan-top` |
| release 1.1: bin_slice power at most 13.3 mW | 9.59 mW (15.68 in release 1.0); about 12.7 mW estimated at the specified operating point | sign-off goal, runs/records/1.1 |
| release 1.1: hawkfish power at most 59.0 mW | 44.54 mW (69.20 in release 1.0); about 58.4 mW estimated at the specified operating point | sign-off goal, runs/records/1.1 |
| release 1.1: at most 150 delay cells in the whole design | 128 (552 in release 1.0) | `make cell-budget` |
| release 1.1: at most 104,560 placed cells in the whole design | 103,151 | `make cell-budget` |
| about 77,000 cells (estimate) | 85,567 after synthesis; 103,151 placed with trees, repair and delay cells | design plan, Units |
| 16 SRAMs | 12 x 512x64 in the slices, 4 x 512x16 at the top | layout |

| slice | latency, RTL | latency, routed netlist of a696474 (`make latency-netlist`) |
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
| `make cell-budget`, `make records` | the whole design's placed and delay cells against release 1.1's targets, and each level's power and cell records in `build/records/` |
| `make spare-report` | each level's spare cells by kind and region, and the worst distance from a logic cell to a spare of each kind |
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

Closed in release 1.1: the power at its causes (clock gates where the power record put the
registers' clock power, reviewed as cases G1 to G7), the port delay cells at their cause (early
input registers), one tie cell per pin, and the tree stage's hold margin that later stages
reused. Closed in release 1.0: the outline fixed at 52%, flow timing correlated with the
sign-off, the dead drivers of replaced scan outputs, the top's hand-off views with their own
check, the bus plan as built, and the kit's extra DRC rules on the top's GDS (no marker).

Open:

- Density: the block carries no metal or Activ fill, and the kit's density rules (global 35% on
  Metal1 to Metal5 and Activ, 25% on the top metals and in every 800 um window) fail on the top's
  GDS (`make drc-extra`, runs/release.rst, on release 1.0). The sign-off does not judge density.
- The same deck finds Metal1 pin shapes off the 5 nm grid inside the kit's SRAM layouts (2,048
  markers, none outside the SRAMs). `make drc-extra` was not run on the release 1.1 GDS.
- The IR drop figures assume ideal supplies at each level's pins; the chip grid above the
  block's TopMetal2 pins is not included.
- The top keeps 120 delay cells: 26 buffers of AXI inputs, whose registers stay on the tree's
  mean, and hold buffers on the seed window column and the AXI write data and addresses, which
  copy between gated branches.
- Eight mutants survive the bench in the strip (4 of 30 and 4 of 20 in the sign-off's two sets),
  none at the top. One holds the gate of lane stage C open, which changes only power, so no bench
  can see it; the others were read as redundant logic that no port shows.
- The power at the specified operating point is an estimate from the workload's records, not a
  sign-off figure.
- The top's hand-off timing views time the functional mode only. With `test_mode` free, the
  Liberty writer's setup arc of `rst_core_n` through the test bypass came out 14 to 18 ps
  pessimistic against routed timing (release 1.0).
- `clk_axi` is built later than the `clk_core` registers that capture from it, through a chain
  of buffers at its port; its mean arrival is 0.10 ns after `clk_core`'s at the fast corner and
  0.22 ns after at the slow one, by the sign-off.

## RTL freeze

The RTL is frozen at commit a9e943f (four lanes); a later RTL change needs a reason from a report,
a review or a failing test, named in its commit (release 1.1: the power record). At the first
synthesis of the frozen RTL:

| level | standard cells | standard-cell area | SRAMs | SRAM area |
|---|---|---|---|---|
| bin_slice (each of four) | 20,007 | 304,752 um2 | 3 x 512x64 | 450,307 um2 |
| hawkfish (own logic) | 4,866 | 130,016 um2 | 4 x 512x16 | 181,237 um2 |
| whole design | 84,894 | 1.349 mm2 | 16 | 1.982 mm2 |

At 52% starting utilization the 3.331 mm2 of cells and SRAMs need a core of 6.41 mm2. The die is
3.60 x 1.80 mm with a core of 6.375 mm2 (52.3%), as the design plan derives it.
