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

**Status: not signed off at the fixed outline.** The locked limits now hold the outline fixed at
RTL freeze (die area 6.40 to 6.56 mm2, aspect ratio 1.9 to 2.1). The figures below are those of
the planned 3.68 x 1.84 mm outline (6.77 mm2), which passed sign-off at both levels on a clean
checkout of commit 7551695 (runs/signoff_clean.rst) but lies outside the new die-area goal. The
top is not signed off until the new outline passes.

## Targets and results

Figures come from the runs named in the last column (records in [runs/](runs/runs.rst)), on the
layout of commit 9277dd3 with four lanes per slice; the clean rebuild of commit 7551695 gave the
same figures. Timing is at the slow corner (1.08 V, 125 C)
with 5% OCV unless the fast corner is named.

| target (specification) | measured | where |
|---|---|---|
| core period 8.68 ns, setup uncertainty 0.26 ns, at both levels | bin_slice setup slack +0.364 ns; hawkfish +2.058 ns (strips by their views) | sign-off of each level |
| hold, uncertainty 0.05 ns, slow and fast corners | bin_slice +0.071 ns; hawkfish +0.083 ns | sign-off of each level |
| flat timing across both levels, all four placements, extracted parasitics | setup +0.331 ns, hold +0.051 ns (fast), no negative slack | `make flat-timing`, runs/flat_timing.rst |
| west input delay 3.5 ns, east output delay 4.3 ns, AXI4-Lite 9.5 ns | budgets in the SDC, held to the limits by sign-off's sdc check; met in the top's sign-off (setup +2.058 ns, hold +0.083 ns, port skew 0.107 ns) | sign-off of hawkfish |
| port budgets per partition | bin_slice inputs 4.8 ns, outputs 4.6 ns, reset 3.5 ns; met in the strip's sign-off and flat | signoff/bin_slice.toml, runs/flat_timing.rst |
| latency two line periods plus at most 37 cycles, constant, equal across slices | 34 cycles in every slice, in RTL and in the routed netlist | bench, `make latency-netlist` |
| throughput one pixel per 8 cycles | 8.000 cycles per pixel | bench workload |
| static IR drop 3% per rail: 2.0% in a slice, 1.0% at the top | bin_slice 0.044% (ideal supply at its pins); hawkfish 0.069% (ideal supply at its TopMetal2 pins); 0.11% in all | sign-off of each level |
| about 77,000 cells (16,000 per slice, 13,000 at the top) | 84,894 after synthesis (20,007 per slice, 4,866 at the top); 105,193 placed with trees, repair and hold cells | run records Lane count, First routes |
| 16 SRAMs | 12 x 512x64 in the slices, 4 x 512x16 at the top | layout |

## Build and test

| command | does |
|---|---|
| `make ci` | the continuous-integration test: sign-off's lock, design, bench, coverage and mutants checks; synthesis and placement of `bin_slice` through global placement with the floorplan and scan check, its failing fault case, and the equivalence proof; the four-state reset check and its fault case; sign-off's early checks of both levels |
| `make bin_slice`, `make views`, `make hawkfish` | each level from its RTL to `build/BLOCK/final.gds`, and the strip's LEF and timing views |
| `make handoff` | the hand-off views of the top: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each, and the project's own checks |
| `make reset-check`, `make reset-check-netlist` | the four-state reset check on the RTL and on the synthesized netlists |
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

## Open points

- The IR drop figures assume ideal supplies at each level's pins; the chip grid above the
  block's TopMetal2 pins is not included.
- Hold uses 1,864 of the 2,000 delay cells budgeted, and the flat hold margin is +0.051 ns at the
  fast corner, on the strips' SRAM data pins.
- Ten mutants survive the bench; each is redundant logic that no port shows (run records of the
  sign-off).
- Two dead buffers per strip and four at the top are left on the tied scan outputs after chain
  stitching, and 41 buffers of the clock, reset, scan enable and scan input sit in the channels
  between the slices.
- The outline is still the planned 3.68 x 1.84 mm; the frozen RTL gives 3.58 x 1.79 mm at 52%.

## RTL freeze

The RTL is frozen at commit a9e943f (four lanes); a later RTL change needs a reason from a report,
a review or a failing test, named in its commit. At the first synthesis of the frozen RTL:

| level | standard cells | standard-cell area | SRAMs | SRAM area |
|---|---|---|---|---|
| bin_slice (each of four) | 20,007 | 304,752 um2 | 3 x 512x64 | 450,307 um2 |
| hawkfish (own logic) | 4,866 | 130,016 um2 | 4 x 512x16 | 181,237 um2 |
| whole design | 84,894 | 1.349 mm2 | 16 | 1.982 mm2 |

At 52% starting utilization the 3.332 mm2 of cells and SRAMs need a core of 6.41 mm2, a 2:1
outline of about 3.58 x 1.79 mm; the present floorplan is 3.68 x 1.84 mm (49%).
