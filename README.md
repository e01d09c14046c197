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

**Status: release 1.8 signed off at both tops.** Release 1.8 mends the start of frame and the
core's status events at a core reset's fall: `sof_accepted`'s input, DROPPED, RASTER_ERR and BUSY's
clear are now decided from edge-only copies of the input register's markers and the raster timer's
state, and from the core's copy of `LINE_PERIOD`, now on the synchronous reset, gated by the reset,
so that a fall that reaches the raster timer before the input register or the gate neither takes a
start-of-frame beat inside a frame or its flush as a start nor sets a status bit before the status
bits' reset edge (interface specification, Resets, Commit and Where requests meet;
`eco/rtl_events.patch`). Both tops are laid out again from the patched sources. On the layouts of
commit 3769200 both tops ended in SIGNOFF PASS with `--record` (hawkfish 31 checks, setup
+1.634 ns, hold +0.037 ns, 48.94 mW; hawkfish_125mhz 31 checks, +1.120 ns, +0.025 ns, 53.37 mW), on the
strips' sign-offs of release 1.6, whose DEFs and filled GDS are unchanged, and every project check
of both grades passed but one survivor proof, `shift_every_word`, which ran out of time undecided
(60 minutes) on the new RTL; the other 53 proofs and fault cases ended as expected
(runs/events_at_reset.rst).
No clean `make signoff SIGNOFF_FLAGS=--release` of release 1.8 has been run.

Release 1.7 mended what the clocked resets left: a register file write, and a start of frame with
its copy, status and commit acknowledge, are decided from registers that change only at clock
edges, so that a reset's fall reaches each of them whole at one edge or not at all
(`eco/rtl_whole.patch`). On the layouts of commit 4830338 both tops ended in SIGNOFF PASS with
`--record` (hawkfish 31 checks, setup +1.509 ns, hold +0.032 ns, 48.85 mW; hawkfish_125mhz 31
checks, +0.813 ns, +0.034 ns, 53.56 mW), and every project check of both grades passed
(runs/whole_at_reset.rst).

Release 1.6 mended the reset of one domain that falls close to a clock edge: the registers that
the other domain reads take a clocked copy of the reset, so that all of them change at one edge
(interface specification, Resets; `eco/rtl_reset.patch`). Both tops were laid out again from the
patched sources, which also carry ECO 1's change, and `build/hawkfish` is the base top for
integration; ECO 1's metal change on release 1.2's top is no longer built. On the layouts of
commit 90a17c8 each level ended in
SIGNOFF PASS (bin_slice 30 checks, hawkfish 31, bin_slice_125mhz 30, hawkfish_125mhz 31; the tops
with `--record`), and every project check of both grades passed (runs/clocked_resets.rst). The
strips' DEFs and filled GDS are those of releases 1.4 and 1.5.

Release 1.5 added the 125 MHz speed grade as a second implementation (`bin_slice_125mhz`,
`hawkfish_125mhz`, runs/speed_grade.rst): the same RTL, outline, pins and SRAMs at clk_core 8.0 ns.
A clean `make signoff SIGNOFF_FLAGS=--release` of commit 5d4d35e built both grades and ended in
SIGNOFF PASS at its five configurations with every project check of both grades passing,
in 141 minutes (runs/release_1_5.rst).

Release 1.4 filled the block: a fill stage after the final database adds
floating tiles to each level's GDS (`build/BLOCK/filled.gds`, `scripts/fill.py`), the strip on
every layer inside its outline and the top outside the strips, and the sign-off of every
configuration judges the kit's density rules on the filled GDS. Its routed databases and DEFs
were release 1.3's. The fill keeps clear of the clock wires, and the flow's timing with an
estimate of the fill's capacitance stays positive at every level and corner (runs/fill.rst).
All three configurations ended in SIGNOFF PASS with `--release` and density judged (bin_slice 30
checks, hawkfish 31, hawkfish_eco1 33), and every project check passed, on a clean
`make signoff SIGNOFF_FLAGS=--release` of commit c4a3473 in 108 minutes (runs/release_1_4.rst).

Release 1.3 was release 1.2's routed top with one functional ECO made in metal. The interface
specification gives one outcome for a core reset inside the commit handshake, whatever the phase
of `clk_axi` (Commit), and the ECO'd top `build/hawkfish_eco1` met it: a spare NAND2 rewired in
place of one NOR, four nets rerouted, no cell added, removed, resized or moved (runs/eco1.rst). It
was the top for integration in releases 1.3 to 1.5. Its patches stay in `eco/` and are part of the
sources of both tops; the metal change itself (`flow/hawkfish_eco1/`, `signoff/hawkfish_eco1.toml`)
is no longer built and runs at commit 7cab790.

Release 1.2 readied the block for late changes: spare cells at both levels, an ECO stage in every
build (runs/late_changes.rst), and bench runs and proofs against the mutants that survived
(runs/mutant_survivors.rst).

## Releases

| | release 1.0 | release 1.1 | release 1.2 | release 1.3 | release 1.4 | release 1.5 | release 1.6 | release 1.7 | release 1.8 |
|---|---|---|---|---|---|---|---|---|---|
| commit | dee11f1 | c0d220f (layout of a696474) | 654a153 (sign-off record on 4e81acd, same layout) | b01243a (release 1.2's layouts and the ECO'd top) | c4a3473 (release 1.3's layouts, filled) | 5d4d35e (base grade: release 1.4's layouts; 125 MHz grade: layouts of 81278ad) | 90a17c8 (layouts of 90a17c8) | 4830338 (layouts of 4830338) | 3769200 (layouts of 3769200) |
| what it did | layout on the fixed 3.60 x 1.80 mm outline | clock gates, early input registers, shared ties | spare cells, ECO stage, bench and proofs against surviving mutants | functional ECO 1 in metal: commit handshake under a core reset | metal and Activ fill at both levels, density judged in the sign-off | a 125 MHz speed grade as a second implementation (`bin_slice_125mhz`, `hawkfish_125mhz`) from the patched RTL; the base grade bit for bit | clocked resets for the registers that the other domain reads (`eco/rtl_reset.patch`); both tops laid out again from the patched sources; ECO 1's metal change no longer built | writes and copies whole at a reset's fall (`eco/rtl_whole.patch`); both tops laid out again | start of frame and status events from edge-only registers at a core reset's fall (`eco/rtl_events.patch`); both tops laid out again |
| bin_slice setup / hold (ns) | +0.758 / +0.036 | +0.400 / +0.074 | +0.647 / +0.062 | +0.647 / +0.062 (not changed) | +0.647 / +0.062 (same DEF); +0.174 / +0.088 with the fill estimate | base: as 1.4 (same DEF); 125 MHz at 8.0 ns: +0.425 / +0.045, and +0.123 / +0.067 with the fill estimate | base: as 1.4 (same DEF); 125 MHz: as 1.5 (same DEF) | base: as 1.4 (same DEF); 125 MHz: as 1.5 (same DEF) | base: as 1.4 (same DEF); 125 MHz: as 1.5 (same DEF) |
| hawkfish setup / hold (ns) | +1.155 / +0.038 | +1.912 / +0.038 | +1.785 / +0.028 | +1.785 / +0.028 (ECO'd top) | +1.785 / +0.028 (ECO'd top, same DEF); +1.743 / +0.032 with the fill estimate | base: as 1.4 (ECO'd top, same DEF); 125 MHz at 8.0 ns: +0.511 / +0.005, and +0.495 / +0.032 with the fill estimate | base: +1.708 / +0.032, and +1.589 / +0.037 with the fill estimate; 125 MHz at 8.0 ns: +1.276 / +0.027, and +1.249 / +0.030 with the fill estimate | base: +1.509 / +0.032, and +1.105 / +0.044 with the fill estimate; 125 MHz at 8.0 ns: +0.813 / +0.034, and +0.750 / +0.036 with the fill estimate | base: +1.634 / +0.037, and +1.434 / +0.043 with the fill estimate; 125 MHz at 8.0 ns: +1.120 / +0.025, and +0.987 / +0.025 with the fill estimate |
| flat setup / hold (ns) | +0.712 / +0.043 (fast) | +0.405 / +0.035 (fast) | +0.666 / +0.014 (slow), +0.030 (fast) | +0.666 / +0.014 (slow), +0.030 (fast) | +0.666 / +0.014 (slow), +0.030 (fast); with the fill estimate +0.174 / +0.022 (slow), +0.032 (fast) | base: as 1.4; 125 MHz: +0.399 / +0.104 (slow), +0.033 (fast); with the fill estimate +0.123 / +0.143 (slow), +0.036 (fast) | base: +0.666 / +0.126 (slow), +0.036 (fast); with the fill estimate +0.174 / +0.125 (slow), +0.037 (fast); 125 MHz: +0.399 / +0.130 (slow), +0.009 (fast); with the fill estimate +0.123 / +0.130 (slow), +0.013 (fast) | base: +0.666 / +0.056 (slow), +0.044 (fast); with the fill estimate +0.174 / +0.061 (slow), +0.044 (fast); 125 MHz: +0.399 / +0.075 (slow), +0.034 (fast); with the fill estimate +0.123 / +0.080 (slow), +0.036 (fast) | base: +0.666 / +0.190 (slow), +0.041 (fast); with the fill estimate +0.174 / +0.191 (slow), +0.043 (fast); 125 MHz: +0.399 / +0.087 (slow), +0.028 (fast); with the fill estimate +0.123 / +0.093 (slow), +0.034 (fast) |
| power at the workload, strip / whole (mW) | 15.68 / 69.20 | 9.59 / 44.54 | 10.42 / 48.66 | 10.42 / 48.66 | 10.42 / 48.66 | base: 10.42 / 48.66; 125 MHz: 11.38 / 53.36 | base: 10.42 / 48.59; 125 MHz: 11.38 / 53.92 | base: 10.42 / 48.85; 125 MHz: 11.38 / 53.56 | base: 10.42 / 48.94; 125 MHz: 11.38 / 53.37 |
| placed cells / delay cells, whole design | 104,560 / 552 | 103,151 / 128 | 104,278 / 143, and 2,133 spares | the same; one spare NAND2 in use | the same | base: as 1.4; 125 MHz: 104,502 / 84, and 2,133 spares | base: 104,204 / 112; 125 MHz: 104,618 / 72; 2,133 spares in each, none in use | base: 104,181 / 112; 125 MHz: 104,348 / 73; 2,133 spares in each, none in use | base: 104,399 / 114; 125 MHz: 104,693 / 146; 2,133 spares in each, none in use |
| surviving mutants in the sign-off's draw, strip / top | not recorded | 4 + 4 / 0 + 0 | 4 + 4 / 0 + 0 | 4 + 4 / 0 + 0 (patched RTL and bench) | the same | 4 + 4 / 0 + 0 in both grades | 4 + 4 / 0 + 0 in both grades | 4 + 4 / 0 + 0 in both grades | 4 + 4 / 0 + 0 in both grades |
| records | runs/closure_outline.rst, runs/release.rst | runs/power_recovery.rst | runs/late_changes.rst, runs/mutant_survivors.rst, runs/release_1_2.rst | runs/eco1.rst, runs/release_1_3.rst | runs/fill.rst, runs/release_1_4.rst | runs/speed_grade.rst, runs/release_1_5.rst | runs/clocked_resets.rst | runs/whole_at_reset.rst | runs/events_at_reset.rst |

Setup is the slow corner's and hold the worse of both corners, each from the level's sign-off;
flat timing is `make flat-timing` (the 125 MHz grade's in `make grade-125mhz-checks`). The figures with the fill estimate come from `make fill-timing`
(design plan, Timing with fill) and are estimates. The mutant counts are those of the sets over all modules and
in control logic.

## Targets and results

Release 1.1's figures are those of the layout of commit a696474. Release 1.2's come from the
sign-off runs that recorded runs/signoff.csv (commit 4e81acd, layout sources of commit a650456).
Release 1.8's figures come from the sign-off of each top on the layouts of commit 3769200, with
`--record` (runs/events_at_reset.rst), and the project's checks on the same build; the strips are
the DEFs of releases 1.4 (base) and 1.5 (125 MHz), signed off in release 1.6 with the same figures.
Timing is at the slow corner (1.08 V, 125 C, max RC) with 5% OCV unless the fast corner (min RC)
is named. Power is the sign-off's, at the typical corner on the bench's workload.

| target | release 1.1 | release 1.2 | release 1.8 (current): base grade / 125 MHz grade | where |
|---|---|---|---|---|
| core period 8.68 ns, setup uncertainty 0.26 ns, at both levels | bin_slice setup slack +0.400 ns; hawkfish +1.912 ns (strips by their views) | bin_slice +0.647 ns; hawkfish +1.785 ns | bin_slice +0.647 ns (release 1.4's DEF), hawkfish +1.634 ns / at 8.0 ns: bin_slice_125mhz +0.425 ns (release 1.5's DEF), hawkfish_125mhz +1.120 ns | sign-off of each level |
| hold, uncertainty 0.05 ns, slow and fast corners | bin_slice +0.074 ns; hawkfish +0.038 ns, both at the fast corner | bin_slice +0.062 ns; hawkfish +0.028 ns, both fast | base: strip +0.062 ns, top +0.037 ns / 125 MHz: strip +0.045 ns, top +0.025 ns, all at the fast corner | sign-off of each level |
| flat timing across both levels, all four placements, extracted parasitics | setup +0.405 ns, hold +0.035 ns (fast), no negative slack | setup +0.666 ns, hold +0.014 ns at the slow corner and +0.030 ns at the fast one | base: setup +0.666 ns, hold +0.190 ns (slow) and +0.041 ns (fast) / 125 MHz: setup +0.399 ns, hold +0.087 ns (slow) and +0.028 ns (fast) | `make flat-timing` |
| west input delay 3.5 ns, east output delay 4.3 ns, AXI4-Lite 9.5 ns | budgets in the SDC, held to the limits by sign-off's sdc check; met in the top's sign-off, port skew 0.152 ns | met, port skew 0.185 ns | base: met, port skew 0.211 ns / 125 MHz: the same delays in ns, met, port skew 0.170 ns | sign-off of hawkfish |
| port budgets per partition | bin_slice inputs 4.8 ns, outputs 4.6 ns, reset 3.5 ns; met in the strip's sign-off (port skew 0.203 ns) and flat | met, port skew 0.181 ns, and flat | base: as release 1.2 / 125 MHz: inputs 4.8 ns, outputs 3.0 ns, reset 4.1 ns, scan 6.1 / 5.5 ns (design plan, Speed grades); met in the strip's sign-off (port skew 0.225 ns) and flat | signoff/bin_slice.toml, `make flat-timing` |
| latency two line periods plus at most 37 cycles, constant, equal across slices | 34 cycles in every slice, in RTL and in the routed netlist | the same | 34 cycles in every slice, RTL and routed netlist, both grades | bench, `make latency-netlist` |
| throughput one pixel per 8 cycles | 8.000 cycles per pixel | the same | 8.000 cycles per pixel, both grades | bench workload |
| static IR drop 3% per rail: 2.0% in a slice, 1.0% at the top | bin_slice 0.052% (ideal supply at its pins); hawkfish 0.047% (ideal supply at its TopMetal2 pins) | bin_slice 0.046%; hawkfish 0.053% | base: strip 0.046%, top 0.061% / 125 MHz: strip 0.038%, top 0.056% | sign-off of each level |
| die fixed at RTL freeze, 52% starting utilization (locked: 6.40 to 6.56 mm2, aspect 1.9 to 2.1) | 3600 x 1800 um, 6.48 mm2, aspect 2.0; 52.3% of the core | the same | the same outline in both grades; the 125 MHz top's abstract equals the base top's (`make lef-compare-125mhz`), whose pins the floorplan places as in release 1.2 | sign-off goals, `make check-floorplan-top` |
| release 1.1: bin_slice power at most 13.3 mW (at the workload) | 9.59 mW (15.68 in release 1.0); about 12.7 mW estimated at the specified operating point | 10.42 mW; about 13.7 mW estimated at the specified operating point | base: 10.42 mW / 125 MHz, goal 14.4 mW: 11.38 mW | sign-off goal, runs/records |
| release 1.1: hawkfish power at most 59.0 mW (at the workload) | 44.54 mW (69.20 in release 1.0); about 58.4 mW estimated at the specified operating point | 48.66 mW; about 63.1 mW estimated at the specified operating point | base: 48.94 mW / 125 MHz, goal 64.0 mW: 53.37 mW | sign-off goal, runs/records |
| release 1.1: at most 150 delay cells in the whole design | 128 (552 in release 1.0) | 143 | base: 114 / 125 MHz: 146 | `make cell-budget` |
| release 1.1: at most 104,560 placed cells in the whole design, spares apart | 103,151 | 104,278 | base: 104,399 / 125 MHz, at most 106,650: 104,693 | `make cell-budget` |
| release 1.2: spares about 1% of each level's cells, each kind within about 100 um of every logic cell | - | strip 414 (1.75%), worst 96.4 um; top 477 (5.0%), worst 93.9 um | base: strip 414 (1.75%), worst 96.4 um; top 477 (4.96%), worst 94.1 um / 125 MHz: strip 414 (1.74%), worst 96.0 um; top 477 (4.93%), worst 94.1 um | `make spare-report` |
| release 1.2: at most 2 surviving mutants in each set of the sign-off's draw | - | strip 4 and 4 (not met); top 0 and 0 | strip 4 and 4 (not met), top 0 and 0, in both grades | sign-off of each level |
| release 1.2: both mutant bars (26 of 30, 14 of 20) in draws 2 and 3 | - | strip 29 and 16, 26 and 19; top 28 and 16, 30 and 18 | not drawn again; the top's RTL changed with the clocked resets and with releases 1.7 and 1.8, and the sign-off's own draw leaves no survivor at either top | runs/mutant_survivors.rst |
| about 77,000 cells (estimate) | 85,567 after synthesis; 103,151 placed with trees, repair and delay cells | 85,579 after synthesis; 104,278 placed, 2,133 spares apart | base: 4 x 20,172 + 5,051 = 85,739 after synthesis, 104,399 placed / 125 MHz: 4 x 20,276 + 5,163 = 86,267 after synthesis, 104,693 placed; 2,133 spares apart in each | design plan, Units |
| 16 SRAMs | 12 x 512x64 in the slices, 4 x 512x16 at the top | the same | the same in both grades | layout |

The tables of releases 1.3 to 1.5 below name the targets of their own commits; ECO 1's metal change and its checks run at commit 7cab790.

Release 1.3's own targets, from the record run of `make signoff SIGNOFF_FLAGS=--record` (runs/eco1.rst):

| target | release 1.3 | where |
|---|---|---|
| SIGNOFF PASS with `--release` at bin_slice, hawkfish and hawkfish_eco1 | bin_slice 30 checks, hawkfish 31, hawkfish_eco1 33, all with `release: true` (commit b01243a) | runs/release_1_3.rst |
| `[frozen]` with ports, pins, outline and base layers (metal only) | 0 changes in each | sign-off of hawkfish_eco1 |
| cells added, removed, resized, moved: 0; nets rerouted at most 10 | 0, 0, 0, 0; 4 nets | sign-off goals of hawkfish_eco1 |
| top slack held: setup at least +1.784 / +3.666 ns, hold at least +0.132 / +0.027 ns (slow / fast) | +1.785 / +3.667 ns, +0.133 / +0.028 ns | sign-off goals of hawkfish_eco1 |
| flat slack held: setup at least +0.666 ns, hold at least +0.014 / +0.030 ns | +0.666 ns, +0.014 / +0.030 ns | `make eco1-checks` |
| the new test fails on the frozen RTL and passes on the ECO'd netlist in gate simulation | fails (COMMIT write SLVERR, STATUS 0x300 for 0x200); passes on the synthesized and the routed netlist from four starts | sign-off faults and gatesim |
| mutants of the patched RTL meet their bars | 30 of 30, 20 of 20 | sign-off of hawkfish_eco1 |
| all bench runs under 40 s | 11.6 s for nine runs | sign-off of hawkfish_eco1 |
| power goals at the workload, 13.3 and 59.0 mW | 10.42 and 48.66 mW | sign-off goals |
| at most 150 delay cells, at most 104,560 placed cells spares apart | 143, 104,278 | `make eco1-checks` (cell budget) |
| scan shift, reset check, latency 34, hand-off views, floorplan check on the ECO'd top | all pass; the floorplan check lists the spare in use | `make eco1-checks` |

Release 1.4's own targets (runs/fill.rst):

| target | release 1.4 | where |
|---|---|---|
| SIGNOFF PASS with `--release` at bin_slice, hawkfish and hawkfish_eco1, with `decks.density = true`, DRC and LVS passing with the fill | bin_slice 30 checks, hawkfish 31, hawkfish_eco1 33, all with `release: true` and no density marker (commit c4a3473) | runs/release_1_4.rst |
| the kit's density rules at every level: global 35% on Activ and Metal1 to Metal5 (at most 55% and 60%), 25% on TopMetal1 and TopMetal2, 25% in every 800 um window | every rule passes, no window marked. Strip: Activ 36.93%, Metal1 to Metal5 35.64% to 38.34%, TopMetal1 26.54%, TopMetal2 34.17%. Tops: Activ 36.24%, Metal1 to Metal5 37.86% to 40.32%, TopMetal1 26.37%, TopMetal2 45.03%. GatPoly 20.88% and 21.72% without fill | sign-off drc, `make density-figures` |
| routed databases and DEFs of release 1.3; DEF check against release 1.2 and ECO 1's `[frozen]` start hold | the same DEFs (sha256 check passes); no decap cell took the place of a filler | make, sign-off of hawkfish_eco1 |
| setup and hold positive at both corners, both levels and flat, with the fill estimate | worst +0.174 ns setup (strip and flat, slow), +0.022 ns hold (flat, slow); no negative endpoint | `make fill-timing` (estimates) |
| sign-off figures as in release 1.3 (same DEFs) | the same: strip +0.647 / +0.062 ns, top +1.785 / +0.028 ns, power 10.42 / 48.66 mW, IR drop 0.046% / 0.053%; runs/signoff.csv written again and identical | sign-off of each level |
| the ECO'd top's front-end layers equal the frozen top's, fill included | equal on Activ, GatPoly, their fill, NWell, pSD, nSD, Cont and every placed cell; the fault case (one Activ tile moved by 0.5 um) fails | `make front-end-check`, `make front-end-check-fault` |
| fill of the ECO'd top around the rerouted nets | 15 + 12 + 3 tiles of the frozen top on Metal2, Metal3 and Metal4 not in the ECO'd top's fill, 8 + 9 + 0 new, 88 um2 in all | `scripts/fill_difference.py` |
| everything that release 1.3 met | all pass in the record run (`make signoff SIGNOFF_FLAGS=--record`, commit 7773f72): SIGNOFF PASS with 29, 30 and 32 checks, reset check, flat timing (+0.666 / +0.014 / +0.030 ns), scan shift, latency 34 in all slices, hand-off views, floorplan check, 104,278 placed and 143 delay cells, spare report, 54 survivor proofs and fault cases, fill timing, front-end check; CI passed in 4 minutes on commit 9960666 | `make signoff` |

Release 1.5's own targets, the 125 MHz grade beside the base grade (runs/speed_grade.rst, runs/release_1_5.rst):

| target | release 1.5 | where |
|---|---|---|
| SIGNOFF PASS with `--release` at bin_slice_125mhz and hawkfish_125mhz, density judged | bin_slice_125mhz 30 checks, hawkfish_125mhz 32, both `release: true`, density judged (commit 5d4d35e) | runs/release_1_5.rst |
| the base grade unchanged: SIGNOFF PASS with `--release` at bin_slice, hawkfish and hawkfish_eco1 on release 1.4's DEFs, and everything that release 1.4 met | bin_slice 30 checks, hawkfish 31, hawkfish_eco1 33, all `release: true`, on DEFs with release 1.4's sha256 (0cd61af7, 0f26134f, 75fc60d6); every project check of release 1.4 passes with the same figures | runs/release_1_5.rst |
| clk_core 8.0 ns, clk_axi 16.0 ns, shift 40 ns; reset bound one core period | strip setup +0.425 ns, hold +0.045 ns; top setup +0.511 ns, hold +0.005 ns (fast; the thinnest figure of the release); reset ports bound at 8.0 ns | sign-off of each level |
| flat timing positive in all four placements at both corners, at 8.0 ns | setup +0.399 / +3.086 ns, hold +0.104 / +0.033 ns (slow / fast) | `make grade-125mhz-checks` |
| timing with the fill estimate positive at both levels and flat | strip +0.123 / +0.067 ns, top +0.495 / +0.032 ns, flat +0.123 / +0.036 ns (setup slow / hold fast), 12 runs | `make grade-125mhz-checks` (estimates) |
| at most 150 delay cells and 106,650 placed cells, spares apart | 84 (strip 4 x 4, top 68) and 104,502 | `make grade-125mhz-checks` (cell budget) |
| power at the workload at most 14.4 mW a strip and 64.0 mW in all | 11.38 and 53.36 mW | sign-off goals |
| latency 2 x LINE_PERIOD + 34 in every slice, RTL and routed netlist | 34 in all four slices, both | `make grade-125mhz-checks` |
| same outline and pins as the ECO'd top | the two abstracts agree: 3600 x 1800 um, 341 pins with 389 shapes, obstruction layers; the moved-pin fault case fails | `make lef-compare-125mhz` |
| scan shift, reset check, hand-off views, floorplan check, spare report of the grade | all pass | `make grade-125mhz-checks` |
| `make signoff` of both grades in about 150 minutes | 141 minutes (8,473 s) on a fresh clone of commit 5d4d35e, exit 0 | runs/release_1_5.rst |
| CI within 20 minutes with the grade's lock, design and early checks and its strip to global placement | .ci/run passed in 525 s (under 9 minutes) on a fresh clone of commit a38240f with an empty home | `make ci` |

Release 1.8's own targets (runs/events_at_reset.rst):

| target | release 1.8 | where |
|---|---|---|
| at the edges around a core reset's fall, every core register that the reset does not clear at once takes only a next state that the specification allows, whatever the order in which the fall reaches the registers that it clears | `sof_accepted`'s input, DROPPED, RASTER_ERR and BUSY's clear are decided from 24 edge-only copies of the input register's markers and the raster timer's state and from the core's copy of `LINE_PERIOD`, now on the synchronous reset, gated by the reset, their only input that changes between edges; `hist_out_valid` and the stream still fall at once; an assertion checks the copies against the registers in every RTL simulation | `eco/rtl_events.patch`, design plan (Clocks, resets and modes) |
| the outcome stated where a reader looks for it | interface specification (Resets: events decided from edge-only registers, a start-of-frame beat inside a frame or its flush never a start, `LINE_PERIOD`'s copy at edge a; Commit; Where requests meet, two rows); plan, review S4 and S6, integration notes (Resets) | interface specification |
| a test of the project's bench that fails before the mend and passes after it | bench run `reset_edge` adds, under the late-arrival emulation `LATE_TIMER_FIRST` (raster timer first, input register and the start of frame's gate one edge later), a start-of-frame beat in line 1 and one in the flush with a commit pending, and a core reset across a running line in both `clk_axi` phases, checked on STATUS, `irq` and the next frame's output; it passes on the patched sources and fails on those without the mend (`make reset-edge-events-fault`: STATUS 0x505 / 0x501 for 0x500, 0x200 for 0x300, 0x604 for 0x600, `irq`, the next frame's output) | `make reset-edge`, `make reset-edge-events-fault` |
| every configuration that changes signed off again | hawkfish 31 checks and hawkfish_125mhz 31, SIGNOFF PASS with `--record`; the strips' DEFs and filled GDS unchanged, their sign-offs of release 1.6 stand | sign-off of each top |
| flat timing and the clock skew window, reset checks, latency, hand-off views, floorplan and cell budget repeated | all pass in both grades; figures in the targets table above and the integration notes (Clocks, Scan) | `make signoff` checks, `make grade-125mhz-checks` |

Release 1.7's own targets (runs/whole_at_reset.rst):

| target | release 1.7 | where |
|---|---|---|
| a register file write, and a copy with its status and acknowledge, take effect in every register that they touch at one edge, or in none, whatever the time of a reset's fall, in both domains | the write is decided from `address_full`, `data_full` and `response_full`, which take the clocked reset, and the start of frame that sets BUSY and makes the copy from `sof_accepted`, a register whose input the core reset gates; the readies, valids, `irq` and the stream still fall at once | `eco/rtl_whole.patch`, design plan (Clocks, resets and modes) |
| the outcome stated in the interface specification | Resets (a write with both handshakes before an AXI reset's fall is performed at the next edge in full; a core reset's fall and the start of frame), Commit (a core reset at the copy edge leaves the copy made) and Where requests meet; plan, review S4 and the integration notes match | interface specification |
| a test of the project's bench that fails before the mend and passes after it | bench run `reset_edge` adds a status clear and a COMMIT performed at the edge where an AXI reset falls and core resets 1 ns before n0 + 1 and n0; it passes on the patched sources; on the sources without the mend it fails, plainly and under the late-arrival emulation of `clear_toggle`, `clear_mask`, `commit_ack` and the status bits (`make reset-edge-whole-fault`), and the sign-off's two new fault cases of each top fail it | sign-off bench and faults, `make reset-edge`, `make reset-edge-whole-fault` |
| every configuration that changes signed off again | hawkfish 31 checks and hawkfish_125mhz 31, SIGNOFF PASS with `--record`; the strips' DEFs and filled GDS unchanged, their sign-offs of release 1.6 stand | sign-off of each top |
| flat timing and the clock skew window, reset checks, latency, hand-off views, floorplan check and cell budget repeated | all pass in both grades; figures in the targets table above and the integration notes (Clocks) | `make signoff` checks, `make grade-125mhz-checks` |

Release 1.6's own targets (runs/clocked_resets.rst):

| target | release 1.6 | where |
|---|---|---|
| every register that takes a reset synchronously gets it at one determined edge of its own clock; readies, valids, `irq` and the stream fall at once | the tables, `commit_pending`, `clear_mask`, `clear_toggle` and the status bits take a clocked copy of the reset (two flip-flops without a clear) and change at edge a + 2; the crossings list the clocked copies; `make reset-edge` asserts that both clocked resets change only at their clock's edges | sign-off crossings of both tops, `make reset-edge` |
| a test that fails before the mend and passes after it | bench run `reset_edge` passes on the patched sources and fails on a clocked reset that falls at once (sign-off fault case of both tops); under the late-arrival emulation the old reset reads STATUS 0x200 for 0x204 (`make reset-edge-fault`) | sign-off bench and faults, `make reset-edge` |
| every configuration that changes signed off again | bin_slice 30 checks, bin_slice_125mhz 30, hawkfish 31, hawkfish_125mhz 31, all SIGNOFF PASS; the strips' DEFs and filled GDS unchanged | sign-off of each level |
| flat timing, reset check, latency, hand-off views, floorplan check and cell budget repeated | all pass in both grades; figures in the targets table above | `make signoff` checks, `make grade-125mhz-checks` |
| the clock skew window of the tops handed off, at both corners | base: 0.08 ns later to 0.11 ns earlier (fast), 0.38 to 0.30 ns (slow); 125 MHz: 0.03 to 0.14 ns (fast), 0.27 to 0.32 ns (slow) | `make flat-timing`, integration notes |

| slice | latency, RTL | latency, routed netlist of a696474 (`make latency-netlist`) | routed netlist, release 1.2 |
|---|---|---|---|
| 0 | 2 x LINE_PERIOD + 34 | 2 x LINE_PERIOD + 34 | 2 x LINE_PERIOD + 34 |
| 1 | 2 x LINE_PERIOD + 34 | 2 x LINE_PERIOD + 34 | 2 x LINE_PERIOD + 34 |
| 2 | 2 x LINE_PERIOD + 34 | 2 x LINE_PERIOD + 34 | 2 x LINE_PERIOD + 34 |
| 3 | 2 x LINE_PERIOD + 34 | 2 x LINE_PERIOD + 34 | 2 x LINE_PERIOD + 34 |

## Build and test

| command | does |
|---|---|
| `make ci` | the continuous-integration test: sign-off's lock, design, bench, coverage and mutants checks of the top, and lock and design of the other levels; `bin_slice` through global placement with its floorplan and scan check and fault case, and the equivalence proof; the top's floorplan check on its floorplan and global placement, and its fault case; the four-state reset check, the reset-edge run and its fault cases; sign-off's early checks of both levels of both grades |
| `make sources` | the patches in `eco/` applied to a copy of the RTL, bench and model in `build/src`, from which both grades' tops are built (design plan, Functional changes) |
| `make bin_slice`, `make views`, `make hawkfish`, `make top-views` | each level from its RTL to `build/BLOCK/final.gds`, the strip's LEF and timing views, and the top's abstract, timing views and constraints per mode |
| `make fill` | each level's GDS with its fill, `build/BLOCK/filled.gds`, which the sign-off, the hand-off and the kit's extra rules take |
| `make fill-timing`, `make density-figures` | each level and the flat design timed with the fill's estimated capacitance, and the kit's density deck's figures on each filled GDS |
| `make handoff` | the strip's and the top's hand-off sets in `build/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC per mode and port budgets, with a manifest of checksums |
| `make signoff` | every level from a clean checkout to GDS, the fill of every level, the whole sign-off of bin_slice and hawkfish, and the project's own checks (those below, the spare report and the survivor proofs); the same for the 125 MHz grade (`bin_slice_125mhz`, `hawkfish_125mhz`, `make grade-125mhz-checks`), the two grades' sign-offs side by side; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make grade-125mhz`, `make grade-125mhz-views` | the 125 MHz grade: its strip and its top (from the patched sources) to their filled GDS, and their abstracts, timing views and SDC per mode |
| `make grade-125mhz-checks` | the project's checks on the 125 MHz grade: reset check, reset-edge run, flat timing, scan shift, latency, hand-off views, floorplan check, spare report, records, timing with the fill estimate, LEF comparison with the base top and its fault case, and the grade's cell budget |
| `make handoff-125mhz` | the 125 MHz grade's hand-off sets in `build/handoff/`, as `make handoff` |
| `make path-classes` | the worst setup paths by cause at 8.0 ns, without and with the fill estimate, at both levels and flat (the base grade's build by default; `PATHS_TOP`, `PATHS_SLICE` and `PATHS_FILL` name the grade's) |
| `make flat-timing`, `make scan-check`, `make latency-netlist` | flat timing of both levels, scan shift through the routed netlists, and the latency of each slice in RTL and routed netlist |
| `make handoff-check` | each level's Liberty port arcs against routed timing at three corners, and its LEF against the routed DEF |
| `make cell-budget`, `make records` | the whole design's placed and delay cells against release 1.1's targets, and each level's power and cell records in `build/records/` |
| `make spare-report` | each level's spare cells by kind and region, and the worst distance from a logic cell to a spare of each kind |
| `make eco-round-bin_slice ECO_PARASITICS=DIR`, `make eco-round-hawkfish ...` | one round of the ECO stage on the level's final database, timed with the sign-off's parasitics in DIR |
| `make survivor-proofs` | the proofs that the strip's surviving mutants change no output of the top from reset, each with a fault case that must fail |
| `make reset-check`, `make reset-check-netlist`, `make reset-check-routed` | the four-state reset check on the RTL and on the synthesized and routed netlists |
| `make reset-edge`, `make reset-edge-fault`, `make reset-edge-whole-fault`, `make reset-edge-events-fault` | bench run `reset_edge` with a reset fall that reaches the registers of one write or one copy on different edges emulated, and one that reaches the raster timer an edge before the input register and the start of frame's gate, and the timing of both clocked resets asserted; the fault cases, a clocked reset that falls at once and the sources without `eco/rtl_whole.patch` or without `eco/rtl_events.patch`, must fail |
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

Closed in release 1.8: the start of frame and the core's status events at a core reset's fall.
`sof_accepted`'s input, DROPPED, RASTER_ERR and BUSY's clear are decided from edge-only copies of
the input register's markers and the raster timer's state, and from the core's copy of
`LINE_PERIOD`, now on the synchronous reset, and gated by the reset, so a fall that reaches the
raster timer before the input register or the gate no longer takes a start-of-frame beat inside a
frame or its flush as a start, nor sets a status bit between the fall and the status bits' reset
edge (interface specification, Resets, Commit, Where requests meet). Bench run `reset_edge` tests it
under a late-arrival emulation and fails on the sources without the change
(`make reset-edge-events-fault`); an assertion checks the copies in every RTL simulation; both
tops are laid out again and signed off (runs/events_at_reset.rst).
Closed in release 1.7: writes and copies that meet a reset's fall. A register file write and a
start of frame with its copy, status and commit acknowledge are decided from registers that
change only at clock edges, so a fall reaches each whole at one edge or not at all; a write whose
handshakes were both made before an AXI reset's fall is performed in full at the next edge, and a
core reset acting at the copy edge leaves the copy made (interface specification, Resets, Commit,
Where requests meet). Bench run `reset_edge` tests both at the edge of the fall and fails on the
sources without the change, plainly and under the late-arrival emulation, and both tops are laid
out again and signed off (runs/whole_at_reset.rst).
Closed in release 1.6: the reset of one domain that falls close to a clock edge. The registers
that the other domain reads (the register file's tables, `commit_pending`, `clear_mask` and
`clear_toggle`, and the core's status bits) take a clocked copy of their domain's reset, so that
they all change at one edge; readies, valids, `irq` and the stream still fall at once. The
interface specification gives the edges (Resets, Commit, Where requests meet), bench run
`reset_edge` fails before the change and passes after it, `make reset-edge` emulates a fall that
reaches two registers at different edges, and both tops are laid out again from the patched
sources (runs/clocked_resets.rst). Also closed: the clock skew window restated for both grades
and corners from the flat timing of the tops handed off (integration notes, Clocks), and eight
readings of the specification (raster errors and DROPPED, reset edges, `irq`, the duty of
`clk_axi`, the configuration bus, the window of seeds).
Closed in release 1.5: the 125 MHz speed grade as a second implementation. Its strip and top
(the top built from the RTL with ECO 1's patch) have their own levels, constraints per mode with the
period set once, views, fill, sign-off configurations and project checks; the strip's repair sees
the fill's added capacitance; the top's ECO stage repairs hold again on the extracted wires after
taking out the tree stage's padding; the top's abstract equals the ECO'd top's; and the base
grade's DEFs and fill are release 1.4's bit for bit (runs/speed_grade.rst, design review SG1 to
SG4, integration notes for both grades).
Closed in release 1.4: density. Both levels carry metal and Activ fill in their GDS, the kit's
density rules pass in the sign-off of all three configurations, the fill keeps clear of the clock
wires, and the flow's timing with an estimate of the fill stays positive (runs/fill.rst).
Closed in release 1.3: the outcome of a core reset inside the commit handshake, decided in the
interface specification (Commit) and reviewed (cases E1 to E5), and met by the ECO'd top through a
metal-only ECO with its own bench run, fault case and sign-off configuration (runs/eco1.rst).
Release 1.2's top mutant 100 was this case. Closed in release 1.2: spare cells at both levels, planned in the design plan and checked by
the spare report and the floorplan check; the ECO stage in every build, also run once on each
released layout with the sign-off's parasitics; a record of every surviving mutant of six draws
with its test or proof (runs/mutant_survivors.rst); the kit's extra DRC rules on the top's GDS
again (no marker). Release 1.2 found no design fault, so it has no functional ECO. Closed in
release 1.1: the power at its causes (clock gates where the power record put the registers'
clock power, reviewed as cases G1 to G7), the port delay cells at their cause (early input
registers), one tie cell per pin, and the tree stage's hold margin that later stages reused.
Closed in release 1.0: the outline fixed at 52%, flow timing correlated with the sign-off, the
dead drivers of replaced scan outputs, the top's hand-off views with their own check, the bus
plan as built, and the kit's extra DRC rules on the top's GDS (no marker).

Open:

- Release 1.8's tops, as release 1.7's, were signed off one after the other on the working build,
  on the strips' sign-offs of release 1.6 (runs/events_at_reset.rst); no clean
  `make signoff SIGNOFF_FLAGS=--release` of releases 1.6 to 1.8 has been run, so `release: true` is
  not recorded for any of their levels.
- The survivor proof `shift_every_word` is undecided on release 1.8's RTL: it timed out at 30
  minutes in the full `make survivor-proofs`, at 60 minutes run alone beside the tops' sign-offs,
  and at 45 minutes on an otherwise idle machine, so `make survivor-proofs`, and with it `make signoff`, fails. It proved on the first
  form of the change (commit 0ee9277) within the full run; every harness of the top now also
  carries the edge-only copies' assertion, which the solver must prove with the harness's own
  property. No lemma was added for it.
- The late-arrival emulation of release 1.8 models one order of a core reset's arrival (the raster
  timer first, the input register and the start of frame's gate one edge later), at one offset in
  the line for each case; it does not let the edge-only copies or the status bits read the reset's
  gate late. No sign-off fault case covers the change, since the sign-off's bench runs without the
  emulation, where the sources with and without it behave alike; `make reset-edge-events-fault`
  is its fault case.
- Registers without a reset in the datapath (the slices' input, address and data registers) still
  take values from registers that a core reset clears at once; the frame in progress is lost and
  the frames after each reset in the bench match the model, but these registers were not examined
  one by one for a mixed value carried into the next frame.
- The thinnest hold margins are the tops' sign-offs at the fast corner: +0.037 ns in the base top
  and +0.025 ns in the 125 MHz top; flat, +0.041 and +0.028 ns (release 1.8).
- The 125 MHz grade uses 146 of its 150 delay cells: its top's ECO stage added 71 hold cells on
  the extracted wires of release 1.8's layout (130 in the top, against 73 in release 1.7); their
  causes were not sorted.
- The bench's late-arrival emulation gives one register of a write or a copy (`clear_mask`,
  `clear_toggle`, `commit_pending`, `commit_ack`, the status bits) its value from before the fall,
  by one edge, in `make reset-edge`; table bytes are not skewed against one another, no run reads
  back a table register written at the edge of an AXI reset's fall, and the specification's a + 3
  case, a fall within the first flip-flop's setup time, is not simulated.
- ECO 1's change in `hf_config` (the commit acknowledge without reset) has no fault case any
  more: with the clocked reset, the old acknowledge clears two edges after a core reset acts, after
  the register side has sampled it, so bench run `commit_reset` passes without the change. The
  change stays in `eco/rtl.patch`; its earlier fault case ran at commit 7cab790.
- ECO 1's metal change on release 1.2's top (`flow/hawkfish_eco1/`, `signoff/hawkfish_eco1.toml`,
  `designs/hawkfish_eco1.json`) and the frozen top are no longer built; they run at commit 7cab790.
- The base top keeps 58 hold and delay cells, mostly buffers of AXI inputs and hold
  buffers on paths between gated branches; their causes were not sorted again for release 1.8.
- `clk_axi` is built later than the `clk_core` registers that capture from it, through a chain of
  buffers at its port; by the sign-off of release 1.8 its mean arrival is 0.122 ns after
  `clk_core`'s at the fast corner and 0.359 ns at the slow one in the base top, and 0.065 and
  0.193 ns in the 125 MHz top. The skew window at the pins allows for it (integration notes, Clocks).
- The 125 MHz grade's figures with the fill are estimates, as the base grade's (below); its
  strip's worst setup with the fill estimate is +0.123 ns on the halo shift to lane stage C.
- Mutants: the target of at most two survivors in each set of the sign-off's draw is missed in
  the strip (4 and 4; the top has none). Six of the eight are proved, from reset inside the real
  top, to change no output, so no bench can catch them, and the other two (the window's valid
  bit) are proved only in part. The other draws meet both bars at both levels. Two survivors of
  other draws stay on a reading (the window's valid bit in the strip's draw 3, and a seed SRAM's
  clock inverted in the top's draw 2).
- No bench run writes COMMIT or a table exactly on the second `clk_axi` edge after a copy, where
  the specification now says the write is accepted (design review E4).
- Spares: the top carries 5.0% of its cells as spares, not about 1%, because its logic is spread
  so thinly that the 100 um reach needs 53 clusters. The spare flip-flops and their clock
  branches raise the power at the specified operating point to an estimated 13.7 mW a strip and
  63.1 mW in all, above the figures of the power goals, which are met at the workload.
- A clean `make signoff --release` of both grades took 141 minutes (release 1.5), within the 150
  or so aimed at for two grades; release 1.4's of the base grade alone took 108, over the 90 aimed
  at then: the fill stages run in sequence and drc and lvs take longer on the filled GDS.
- Timing with fill is an estimate from the fill's measured shares beside, over and under each
  layer's wires, with the fill taken as grounded (design plan, Timing with fill); no extraction
  sees the fill, and the sign-off's figures are those of the unfilled database. With the estimate
  the strip's slow setup falls from +0.666 to +0.174 ns, on paths whose long Metal5 nets are
  driven by small cells.
- Metal3 in the strip reaches 35.64% against the 35% minimum, and TopMetal1 26.5% against 25%:
  the SRAMs keep fill out of 36% of the strip on Metal1 to Metal4, and TopMetal1 fill is held
  back over the Metal5 nets.
- The strip's TopMetal2 fill leaves bands for the top's strap pairs, read from the top's DEF, so
  a change of the top's grid means a new fill of the strip (make redoes it).
- The kit's density deck marks no 800 um window on the strip, which is 420 um tall; the windows
  are judged on the tops, which contain the strips.
- One earlier commit message (a650456, release 1.2) names the layout tool by its own name, which
  only `tools/` may do; the history is not rewritten.
- The same deck finds Metal1 pin shapes off the 5 nm grid inside the kit's SRAM layouts (2,048
  markers, none outside the SRAMs).
- The IR drop figures assume ideal supplies at each level's pins; the chip grid above the
  block's TopMetal2 pins is not included.
- The power at the specified operating point is an estimate from the workload's records, not a
  sign-off figure.
- The top's hand-off timing views time the functional mode only. With `test_mode` free, the
  Liberty writer's setup arc of `rst_core_n` through the test bypass came out 14 to 18 ps
  pessimistic against routed timing (release 1.0).
## RTL freeze

The RTL is frozen at commit a9e943f (four lanes); a later RTL change needs a reason from a report,
a review or a failing test, named in its commit (release 1.1: the power record). Release 1.2
changes no RTL: the sign-off's lock check holds `rtl/` to commit c0d220f. Release 1.3 leaves
`rtl/`, the bench and the model as they are (all locked), and its change is `eco/rtl.patch`
applied to a copy (the specification's Commit rule, release 1.2's top mutant 100). Release 1.6 adds
`eco/rtl_reset.patch` on the same copy (a reset of one domain near a clock edge, the specification's
Resets), release 1.7 `eco/rtl_whole.patch` and release 1.8 `eco/rtl_events.patch` (the
specification's Resets and Commit), and both tops are built from it. At the first
synthesis of the frozen RTL:

| level | standard cells | standard-cell area | SRAMs | SRAM area |
|---|---|---|---|---|
| bin_slice (each of four) | 20,007 | 304,752 um2 | 3 x 512x64 | 450,307 um2 |
| hawkfish (own logic) | 4,866 | 130,016 um2 | 4 x 512x16 | 181,237 um2 |
| whole design | 84,894 | 1.349 mm2 | 16 | 1.982 mm2 |

At 52% starting utilization the 3.331 mm2 of cells and SRAMs need a core of 6.41 mm2. The die is
3.60 x 1.80 mm with a core of 6.375 mm2 (52.3%), as the design plan derives it.
