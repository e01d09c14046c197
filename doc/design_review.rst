Design review
=============

The plan was reviewed before design work against the statement of work alone, by working
concrete cases through it. A second reading added cases S1 to S5. The floorplan at the fixed
outline was reviewed in the same way against the changed plan, and added cases F1 to F12. The
clock gating that saves power was reviewed against the plan with its new Clock gating section,
and added cases G1 to G7. The rule for a core reset inside the commit handshake and its RTL patch
(functional ECO 1) were reviewed against the interface specification and the patch, with cases
simulated on the patched and the frozen RTL, and added cases E1 to E3. Writing the ECO's bench run
from the specification added E4 and E5. The 125 MHz grade in the plan (Speed grades) was read
against the statement of work and the built figures, for budgets, limits and mode changes, and
added cases SG1 to SG4. Each finding below names the
failing case, the fix that went into the specification (doc/plan.rst, doc/interface.rst) and the
test or run that covers it. Bench runs are named by their plusargs (``+test=NAME``); run records
are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - medium
     - Pixel (10, 100) is read at cycle 9 and used until 36; the next three reads land at 19, 27 and 35, so a two-pixel look-ahead loses bins 12 to 15 or reads row 12.
     - Three-pixel look-ahead (read register, two look-ahead words, shift register); read and write cycles fixed in the plan (Slice schedule).
     - Bench ``borders``: saturated seeds in every bin of a slice over consecutive pixels, against the model.
   * - R2
     - medium
     - L = 3 gives 16/3 cycles a pixel and beats that mix two lane cycles.
     - L is 2 or 4 only, set at the first synthesis to the value nearest 77,000 cells (4).
     - Run record Lane count at the first synthesis: cells at L = 2 and L = 4.
   * - R3
     - high
     - TopMetal2 and the Metal1 rails are both horizontal, so the top's grid reaches one rail in ten; the seed SRAMs' Metal4 pins get no Metal5.
     - The top's regions get Metal1 rails, TopMetal1 straps and Metal5 over the seed SRAMs; TopMetal2 joins them.
     - Sign-off grid and ir of the top; the flow's check for unconnected supplies.
   * - R4
     - medium
     - The east end of a slice (0.272 mm2) is 108% full with lanes and window; the die at 3.65 x 1.82 mm is 53%, not 52%.
     - Lanes and window take the east end and the band under the eastern SRAM; die 3.68 x 1.84 mm.
     - Run record First placement of both levels: utilization of the lanes region.
   * - R5
     - medium
     - Slice flops sit 2.2 ns of insertion from the slice clock pin, the AXI tree about 0.6 ns: about 750 AXI-to-core bits fail hold.
     - Both top trees and the east-column branch are built to one insertion delay that matches the slices', at both corners.
     - Run record Clock trees at both levels; flat timing across both levels at both corners.
   * - R6
     - medium
     - SRAM input hold (1.05 ns on A_DIN, 0.8 ns on A_ADDR) is 0.65 ns more than a flip-flop's clock-to-output, on 976 pins.
     - SRAM clock pins clocked early; delay cells pay the rest, up to 2,000 cells.
     - Run record Clock trees at both levels (SRAMs 0.77 ns early, 1,864 hold cells); hold in each level's sign-off.
   * - R7
     - medium
     - A start of frame after the sixth of 23 table writes runs half the zones old; an AXI reset makes the next frame copy reset values.
     - COMMIT register; copy at an accepted start of frame only while a commit is pending; an AXI reset cancels the commit and the core keeps its tables.
     - Bench ``tables`` and ``resets``.
   * - R8
     - high
     - A start of frame in cycle 1 or 2 after a core reset is dropped with no flag, and the whole frame is lost.
     - The first accepted edge is given (edge 3); the ignored frame's later beats set STATUS.DROPPED.
     - Bench ``resets``: start of frame at edges 1, 2 and 3 after release.
   * - R9
     - medium
     - Clear-on-read holds the clear for two core edges and wipes an event registered at either.
     - Write-1-to-clear applied in exactly one core cycle; an event in that cycle wins.
     - Bench ``registers``: event at the clear's edge and the edges around it, both phases of clk_axi.
   * - R10
     - medium
     - A line start 4 cycles late either moves D to 38 or decodes the line four beats off.
     - The timer runs on LINE_PERIOD alone; an off-schedule input is a raster error and is ignored until the next start of frame.
     - Bench ``raster``: early and late line, missing and extra beat, wrong markers.
   * - R11
     - low
     - AXI ready combinational on valid needs 9.5 + 9.5 ns in a 17.36 ns period.
     - Every AXI output registered.
     - Timing of the s_axi_* ports in the top's sign-off.
   * - R12
     - low
     - During the two blank lines hist_valid is low, so reads tied to it never happen and the last two rows never leave.
     - Reads and lanes follow the processing stream (ctl_*), which runs through the flush.
     - Bench ``borders``: last two rows and columns against the model.
   * - R13
     - low
     - Below 2,064 the 258 pixel slots of a line overlap the next.
     - LINE_PERIOD at least 2,080; lower writes are refused with SLVERR.
     - Bench ``registers``.
   * - S1
     - high
     - At LINE_PERIOD 2,080 the last row leaves at 6,241, after the next frame's first beat (6,240); a commit then has no safe time, and the 24 kernel words cannot be sent in time.
     - Threshold, pile-up table and line period are copied in one cycle at the accepted start of frame; kernels go to a staging copy in each slice, made active at that slice's processing start of frame, two line periods later.
     - Bench ``tables`` and ``workload``: frames at 2,080 with the minimum gap, commits written during the frame before.
   * - S2
     - medium
     - Tables written while a commit waits mix two sets; a second COMMIT in the clearing cycle has no outcome; an AXI reset during the copy copies reset values.
     - While COMMIT_PENDING, table and COMMIT writes get SLVERR; the copy is one parallel cycle, so an AXI reset at its edge leaves it whole.
     - Bench ``tables``, ``registers`` and ``resets`` (AXI reset at the copy edge).
   * - S3
     - medium
     - After a core reset alone the core's tables are undefined and never reloaded.
     - A core reset restores the reset tables and sets STATUS.DEFAULTS until the next commit.
     - Bench ``resets``.
   * - S4
     - medium
     - An asynchronous reset of one domain changes registers that the other domain samples inside its setup window.
     - Registers read by the other domain take a clocked copy of the reset synchronously, the reset input through two flip-flops of their own clock without a clear, so both edges fall on a clock edge, all of them change at one edge, and the paths are timed. A register file write, a start of frame with its copy, status and acknowledge, and the core's status events are decided from registers that the asynchronous reset does not clear (on the core side, edge-only copies of the input register's markers, the raster timer and the line period, gated by the reset), so a fall reaches each of them whole at one edge or not at all (interface specification, Resets and Commit).
     - Sign-off crossings (reset scheme) and timing of the clk_axi to clk_core paths; bench ``resets``, ``commit_reset`` and ``reset_edge``, the latter also under the late-arrival emulation, in which a fall reaches the registers of one write or one copy at different edges, and reaches the raster timer one edge before the input register and the start of frame's gate.
   * - S5
     - medium
     - A restart after an input error, while rows still leave, either loses those rows or runs two schedules into the single-port SRAMs.
     - A start of frame is refused, as a raster error, until the flush after the frame's last complete row has ended.
     - Bench ``raster``: restarts in the flush at all eight pixel phases and one edge before idle.
   * - S6
     - medium
     - The status bits and ``sof_accepted``, which the core reset does not clear at once, took their next state from logic that reads the input register, the raster timer and the core's copy of ``LINE_PERIOD``, which it clears at once, and from the reset's gate at the end of its buffer tree. A fall that reaches these registers at different times could set DROPPED or RASTER_ERR, clear BUSY, or take a start-of-frame beat inside a running frame or its flush as a start, whole with its copy, between the fall and the status bits' reset edge.
     - The start of frame and the status events are decided from edge-only copies in ``hf_input`` of the input register and the raster timer, which take the reset synchronously and equal the registers that they repeat while it is high, and from the core's copy of ``LINE_PERIOD``, which now takes the reset synchronously too, and are gated by the reset, their only input that changes between edges (design plan, Clocks, resets and modes; interface specification, Resets).
     - Bench ``reset_edge`` under the late-arrival emulation in which the fall reaches the raster timer one edge before the input register and the start of frame's gate: a start-of-frame beat inside a running frame and one in the flush, each with a commit pending, at the edge where a core reset acts, and a core reset across a running line, checked on STATUS, ``irq`` and the next frame's output; ``make reset-edge-events-fault`` runs it on the sources without the change and requires those failures; the assertion in ``hf_input`` that the copies equal the registers, in every RTL simulation.
   * - F1
     - high
     - A slice of 420 um is 111.11 rows, so only one slice stands on the row grid and each channel of 22.68 um holds five whole rows, not six.
     - The slice is 3000 x 419.58 um (111 rows, 108 inside) and the slices stand at 22.68 + 442.26 um steps; every channel is six whole rows.
     - Floorplan check of the top (``make check-floorplan-top``): slice origins on the row and site grid, channels of at most 35 um; its fault case moves a slice off the grid.
   * - F2
     - medium
     - The plan gave no keep-out around macros, so the rows left for repeaters in a channel could not be counted.
     - Every macro keeps 4.8 um east and west and 3.78 um north and south; a channel has four rows for cells.
     - Floorplan check: no row enters a macro's keep-out, at both levels.
   * - F3
     - medium
     - Every top net from the west to the east column must use a channel, and the plan did not list them.
     - The plan names what the channels carry, and the bus plan lists each net with its channel, repeaters and layers.
     - ``make bus-report`` on the release layout; global-route overflow of the top in run record Closure at the fixed outline.
   * - F4
     - medium
     - The east column's clock branch is some 3.5 mm long and shares no buffer with the slices' trees, so the short path from a slice's output register to the east column's can miss hold at the fast corner with 5% OCV.
     - The east column's registers are built to the slices' register latency at both corners (top trees level with the strips).
     - Flat timing of both levels in all four placements at both corners (``make flat-timing``), hold on the slice outputs included.
   * - F5
     - high
     - In R0 a seed SRAM's pins face south; turned to face a column beside it, the SRAM is 191.34 um wide, not the 236.8 um that the width budget uses.
     - The seed SRAMs stand in two pairs, R0 over MX, facing a shared band of 50.4 um; the width budget keeps 236.8 um.
     - Floorplan check: seed SRAMs R0 or MX on the west core edge.
   * - F6
     - medium
     - Stacked on the west edge, the seed SRAMs cover 765 um of the edge where the histogram inputs enter.
     - The inputs enter below the lowest seed SRAM, about 352 to 892 um from the south edge.
     - Floorplan check of pin sides; global-route overflow of the top.
   * - F7
     - medium
     - The plan gave no edge for the scan, reset and clock ports, and the north band was said to hold pin buffers.
     - A table in the plan gives each port group its edge and span; no port lies on the north edge.
     - Floorplan check of pin sides by port name.
   * - F8
     - low
     - 'Margin' meant both the die-to-core gaps and the bands of core south and north of the slices.
     - The plan calls the latter the south and north bands and gives the slices' origins in die coordinates.
     - Floorplan check of the slice origins (F1).
   * - F9
     - medium
     - The TopMetal2 straps had no width, spacing or pitch in the plan, so neither their spacing nor the top's share of IR drop could be judged.
     - Straps of 5 um in pairs 4 um apart at a sixth of the slice pitch, one pair in each channel.
     - Sign-off drc (spacing, density) and ir of the top.
   * - F10
     - low
     - The plan did not say which utilization is held to 52%: the top with slices as blocks is 84% full and a slice's own core 62%.
     - The plan states that the flat figure, cells and SRAMs of both levels at synthesis over the top's core, is held to 52% within one point.
     - Floorplan check of the top (52.3%) and its fault case with the partition's area halved.
   * - F11
     - low
     - Both columns fit with room: the west column's logic fills about a third of the band beside the SRAMs, the east column about 3%.
     - None.
     - Top placement in run record Closure at the fixed outline.
   * - F12
     - low
     - The slice's unit counts summed to 20,009 against the stated 20,007.
     - The units table gives the four lanes together (16,222).
     - Synthesis report of the slice.
   * - G1
     - high
     - The top's output data and markers behind their gate, if not reset, keep the values of a core reset that came mid-frame (the enable is low from the next cycle), and stay unknown after power-up.
     - The plan states that they are reset asynchronously with ``hist_out_valid``, as the RTL does.
     - Four-state reset check on RTL and netlists; bench ``resets``.
   * - G2
     - medium
     - A register with a synchronous reset behind a gate resets only while its gate is open, so a reset of the AXI domain alone leaves such a register stale.
     - The plan gates only the listed groups and states that a gated group with a synchronous reset has the reset in its enable, as ``hf_regs`` already does.
     - Bench ``resets`` and ``tables``.
   * - G3
     - medium
     - The marker line's enable is the OR of its own stages; unreset, a netlist simulation starts it unknown and the gated clock never clears it.
     - The valid and marker lines are reset asynchronously.
     - Four-state reset check on netlists; the workload on the routed netlists (``make latency-netlist``).
   * - G4
     - low
     - Enables written for beats 0 to 3 leave bins 8 to 15 unprocessed at L = 2.
     - Enables are given per lane cycle (a beat below 16 / L); the RTL uses valid alone at L = 2.
     - Bench ``workload``, ``halo`` and ``borders`` on RTL with L = 2 (not built); L = 4 as built.
   * - G5
     - low
     - The table gave 192 flip-flops for the read register and both look-ahead words (576), and named the bin shift register two ways.
     - Count and name corrected.
     - None needed.
   * - G6
     - low
     - The output gate's enable comes from slice 0's ``out_valid`` port and reaches a gate that is clocked earlier than its registers, a path the port budget did not name.
     - The path is timed at the top like any other, and flat across both levels.
     - Setup and gating checks in the top's sign-off and in flat timing.
   * - G7
     - low
     - With the read register and both look-ahead words on one gate, the enable's term for the first look-ahead adds no edge, because stage 10 of a pixel falls between a read and a second look-ahead in every line of 258 slots; a mutant that drops it would survive.
     - The enable is beat 0 valid at stage 2 or 18, and the plan states that every line runs all its pixel slots.
     - Bench ``workload``, ``borders`` and ``raster`` (RTL and netlists); the same bench with the enable cut to the reads alone fails.
   * - E1
     - medium
     - A core reset that acts at n0 + 2 in the phase where the copy edge is a ``clk_axi`` edge leaves a copied commit pending on the frozen RTL, so it is copied again at the next start of frame. The existing ``resets`` run passes on the frozen RTL, and the ECO's design named a run ``commit_reset`` that no bench patch held yet.
     - Bench run ``commit_reset`` added as a patch in ``eco/``.
     - Bench ``commit_reset`` on the patched RTL and on the ECO's netlists (sign-off bench and gate simulation); the fault case ``eco1_frozen_rtl`` runs it on the frozen RTL, where it fails.
   * - E2
     - low
     - A reset that acts at n0 + 2 clears ``COMMIT_DONE`` one core cycle after the copy set it. A STATUS read and ``irq`` see the bit only when n0 + 2 is a ``clk_axi`` edge, while the text said that nothing depended on the phase.
     - Commit limits the phase independence to the copy, ``COMMIT_PENDING`` and the tables, and states the one-cycle ``COMMIT_DONE`` and its ``irq``.
     - Bench ``commit_reset``, with STATUS and ``irq`` compared with the model.
   * - E3
     - low
     - The rule was stated three times; Resets said that the register file keeps its values while ``COMMIT_PENDING`` falls during a held core reset; the plan and the RTL's reset comment said that every register read by the other domain has a synchronized reset.
     - The rule is stated once, in Commit; Resets names the fall of ``COMMIT_PENDING``; the plan and the patched comment name the commit acknowledge as the register without a reset.
     - Four-state reset check on the patched RTL, its synthesized netlist and the routed netlists of both tops (``make reset-check-routed``).
   * - E4
     - low
     - "``COMMIT_PENDING`` falls within two ``clk_axi`` edges after the copy" leaves open a COMMIT or table write performed exactly at the second edge, which a one-edge core reset at n0 + 2 followed by a write in the first cycle after it reaches. The RTL accepts it.
     - Commit states that such a write at the first ``clk_axi`` edge after the copy is refused and one at the second or later accepted; a row in Where requests meet.
     - Not covered by a bench run: ``commit_reset`` keeps its writes off that edge, and no run was checked for a write that lands on it.
   * - E5
     - low
     - Resets said that reads of the core's status bits return their reset values from the first ``clk_core`` edge after ``rst_core_n`` falls, but a read loaded at that edge returns the values from before it.
     - Resets says that a read loaded after the status bits' reset edge returns the reset values, and one loaded at that edge or before the values from before it.
     - Bench ``resets`` (expects the old value at that edge), ``commit_reset``, ``reset_edge`` (reads at a + 2 and a + 8).
   * - SG1
     - high
     - One strip database for both grades: the top's synthesis reads the strip's slow view and its tree builder balances to the view's internal latency, so a new strip changes the frozen top's DEF, fails make's check against release 1.2, and puts new front-end layers under ECO 1, which neither the frozen placement check nor the front-end comparison would see, since both tops would hold the new strip.
     - Two implementations. Each grade has its own strip, levels and build folders; the base strip stays release 1.4's bit for bit, and each top is built on its own grade's strip views from the patched sources (design plan, Functional changes).
     - The base strip's DEF compared with release 1.4's (run records of the speed grade and of the clocked resets); the sign-off of each level.
   * - SG2
     - medium
     - Hold closure and cell budgets are not shared: the base grade has 143 of 150 delay cells and 104,278 of 104,560 placed cells, and a new strip counts four times, so two more delay cells a strip give 151.
     - The 125 MHz strip's tree and hold repair are its own; the grade has its own budgets, at most 150 delay cells and 106,650 placed cells spares apart.
     - make's cell budget of the 125 MHz grade, from its two sign-off runs.
   * - SG3
     - medium
     - The frozen top's tree is matched to the strip's internal latency (2.20 / 0.98 ns at the strip's registers, slow / fast), so a new strip moves every boundary hold path of the frozen top, which may not add a cell, and flat hold at +0.014 ns would fall below the ECO's held goals.
     - Removed by SG1: the base grade keeps its strip, and the 125 MHz top builds its own tree on the 125 MHz strip's views.
     - Flat timing of both grades in all four placements at both corners.
   * - SG4
     - low
     - A top SDC that changed only ``create_clock`` would keep ``set_max_delay 8.68`` on the reset ports and still pass, and a top ``[[macro]] bin_slice`` without a ``report`` key would let the 125 MHz top's levels check read the base strip's run.
     - The limits of ``hawkfish_125mhz`` hold the reset bound at 8.0 ns, its SDC takes the bound from the grade's period, and its strip entry names the 125 MHz strip's run as its report.
     - Sign-off sdc and levels checks of ``hawkfish_125mhz``.
