Hawkfish-FLS design plan
========================

Hawkfish-FLS is the retroreflector flare suppressor of the flash-lidar processor. It takes the
histogram stream of a 256 x 192 SPAD array, 64 time bins of 12-bit counts per pixel, finds the
pixels that a retroreflector saturates (the seeds) and removes from every pixel the lens halo that
the seeds in its 5 x 5 neighbourhood plant in it. Each corrected pixel leaves two line periods and
34 cycles after it entered, in the input format, on a stream that never stalls.

The block is built in IHP SG13G2 at 115.2 MHz with two levels: the top ``hawkfish`` and the
partition ``bin_slice``, which is placed four times. These names are used for modules, sign-off
configurations and build folders.

What is seen at the ports and registers, and every rule a testbench needs, is in the interface
specification (doc/interface.rst). This note gives the function, the internal structure and its
schedule, and the physical plan with its sizes.

Function
--------

Stream format
~~~~~~~~~~~~~

A pixel is eight consecutive 96-bit beats. Beat k (0 to 7) carries bins 16q + 2k and 16q + 2k + 1
for each quarter q = 0 to 3 of the range, so quarter q goes whole to slice q, two bins per cycle.
A line is 256 pixels (2,048 beats) with no gap, and lines start every ``LINE_PERIOD`` cycles.
The field layout is given in the interface specification.

Seeds
~~~~~

A pixel is saturated when at least one of its bins is at or above ``SAT_THRESHOLD``. Its seed
record is 16 bits:

========  ======  =====================================================================
bits      field   value
========  ======  =====================================================================
15        valid   the pixel is saturated and all eight of its beats were accepted
14:9      bin     the lowest bin at or above the threshold
8:0       amp     ``PILEUP[n]``, where n is the number of bins at or above the threshold,
                  limited to 31
========  ======  =====================================================================

Halo
~~~~

The kernel is symmetric in both axes and on the diagonal, so a zone of eight bins (zone z holds
bins 8z to 8z + 7) has six 8-bit coefficients, one for each class of window offset (dr, dc):

=======  =====================  =========
class    offsets                positions
=======  =====================  =========
k00      (0, 0)                 1
k01      (0, ±1), (±1, 0)       4
k02      (0, ±2), (±2, 0)       4
k11      (±1, ±1)               4
k12      (±1, ±2), (±2, ±1)     8
k22      (±2, ±2)               4
=======  =====================  =========

For output pixel (r, c) and bin b in zone z, let A_x(b) be the sum of the amplitudes of the valid
seeds at offsets of class x whose return bin equals b (at most 8 x 511, 12 bits). Then

* halo(b) = (k00 A_00 + k01 A_01 + k02 A_02 + k11 A_11 + k12 A_12 + k22 A_22) >> ``HALO_SHIFT``
* out(b) = max(0, in(b) - halo(b))

The sum needs 22 bits (25 x 255 x 511). A seed outside the frame is invalid: rows -2 and -1,
the rows after the frame's last, and columns -2, -1, 256 and 257.

Raster timer
~~~~~~~~~~~~

A raster timer in ``hf_input`` starts at an accepted start of frame and then runs on the
committed ``LINE_PERIOD`` alone. It counts line slots L = 0, 1, 2, ... and, in each, pixel slots
s = 0 to 257 of eight phases. Slots 256 and 257 are blank and let the last two columns leave on
the same schedule as the rest. Output row r is computed in line slot r + 2 and output pixel c in
pixel slot c + 2, once the seed of pixel c + 2 is known.

A frame of H rows uses line slots 0 to H + 1. Slots H and H + 1 are the flush slots, in which no
input is expected and the last two rows leave. An input error in line slot e ends the frame early
with the rows that were complete (interface specification, Raster errors), and the same rule then
applies with H equal to the number of complete rows. After the flush slots the timer is idle, and
only then is a new start of frame accepted.

The latency of every bin is 2 x ``LINE_PERIOD`` + 34 cycles, in every slice and every frame.

=======  ============================  ==========================================
slice    latency in RTL                latency in the routed netlist (a696474)
=======  ============================  ==========================================
0        2 x ``LINE_PERIOD`` + 34      2 x ``LINE_PERIOD`` + 34
1        2 x ``LINE_PERIOD`` + 34      2 x ``LINE_PERIOD`` + 34
2        2 x ``LINE_PERIOD`` + 34      2 x ``LINE_PERIOD`` + 34
3        2 x ``LINE_PERIOD`` + 34      2 x ``LINE_PERIOD`` + 34
=======  ============================  ==========================================

Both columns were measured by ``make latency-netlist``, which runs the bench's workload on the RTL
and on the routed netlists of both levels.

Units
-----

================  =====  ==========================================================================  ============  ==============
unit              level  contents                                                                    cells (est.)  cells (synth.)
================  =====  ==========================================================================  ============  ==============
hf_input          top    port registers, raster timer, schedule and marker checks, slice fan-out     1,200         224
hf_seed_detect    top    threshold compares, lowest saturated bin, count, pile-up lookup             2,000         741
hf_seed_buffer    top    4 x 512x16 SRAMs, six line slots, column read with bypass, edge masks       1,500         396
hf_regs           top    AXI4-Lite slave and register file (clk_axi)                                 3,500         2,094
hf_config         top    core copies of the tables, commit handshake, status, config bus             3,000         1,161
hf_merge          top    output register and beat assembly                                           800           101
hawkfish          top    reset synchronizers and glue                                                              149
bs_hist_buffer    slice  write assembly, 3 x 512x64 SRAMs, read register, look-ahead                 3,500         1,503
bs_window         slice  5 x 5 window of seed records                                                1,200         401
bs_kernel         slice  staged and active coefficients of the slice's two zones                     500           394
bs_lane x L       slice  one bin per cycle: class sums, products, halo, clamp                        5,000 each    16,222 (4)
bin_slice         slice  control delay line, lane select and output register                                       1,487
================  =====  ==========================================================================  ============  ==============

The estimates were made for two lanes. At RTL freeze (four lanes) the synthesis gives 20,007
cells per slice and 4,866 at the top, 84,894 in all, against the estimate of 77,000. Each unit
came out smaller than estimated, most of all the top's register file, configuration copies and
seed detector, whose tables map to plain registers and few gates. The lanes are 19% under their
estimate (4,056 cells each on average), but there are four of them, so a slice is 4,000 cells
over its estimate and the top 8,100 under it. The lane count was chosen by the nearest-77,000
rule on these figures (50,726 cells with two lanes, 84,546 with four at the first synthesis), and
the design was neither padded nor cut to come nearer. The clock gates of release 1.1 (Clock
gating) bring the synthesis to 20,172 cells per slice and 4,879 at the top, 85,567 in all.

The lane count L (``NUM_LANES``) may be 2 or 4, and is 4. Any other value breaks the beat order, because a
lane count that does not divide the 16 bins of a slice mixes bins of two lane cycles in one beat.
With L = 2 a slice finishes a pixel in eight cycles; with L = 4 in four, and its output register
still paces one beat per cycle. L is set at the first synthesis to the value that brings the
whole design nearest 77,000 cells, and both counts are reported in the run record.

Wrappers: ``hf_sram_512x16`` and ``hf_sram_512x64`` tie the BIST port off, set the bit mask to all
ones and A_DLY to 1; ``hf_clock_gate`` wraps sg13g2_slgcp_1 with its test enable on ``scan_en``;
``hf_reset_sync`` is the two-flop reset synchronizer, with its clocked copy for the registers that
take the reset synchronously and its test-mode bypass.

Schedule
--------

Times below are port cycles relative to U, the cycle in which beat 0 of pixel 0 of line slot L
is (or would be) at the input port. A register "at t" holds its value during cycle t, that is,
it was loaded at the rising edge that starts cycle t. The input at the port in cycle t is
sampled at the edge that ends it.

Top
~~~

====================  ======================  ========================================================
register              time                    contents
====================  ======================  ========================================================
input register        U + 8s + k + 1          beat k of input pixel s
seed detector         U + 8s + 9              lowest saturated bin and count of pixel s
seed record           U + 8s + 10             record of (L, s); written to seed line slot L mod 6
seed column           U + 8s + 11             ``win_col``: records of rows L-4 to L, column s, masked
ctl register          U + 8c + k + 7          ``ctl_*`` for output pixel (L-2, c), beat k
output register       U + 8c + k + 34         output pixel (L-2, c), beat k, at the port
====================  ======================  ========================================================

The seed column is produced for every pixel slot 0 to 257 (``win_valid`` for one cycle). The four
stored rows of column s are read from SRAM at phases 3 to 6 of slot s; the newest row is taken
from the seed record register. Rows below 0 and columns 256 and 257 are masked to invalid. The
seed record is written at phase 2 of slot s + 1 for slots s = 0 to 255 in every line slot of the
frame, flush slots included, so the rows after the last one hold invalid records.

The threshold test of a start-of-frame beat uses the newly committed threshold, because the copy
happens at the edge that ends that beat's cycle in the input register (interface specification,
Commit).

Slice ports
~~~~~~~~~~~

The top drives every ``bin_slice`` input and takes every output at these times. Only
``hist_*`` passes logic on the way (the schedule check in ``hf_input``); the rest leave top
registers directly.

==============  =====================  ===============================================================
ports           time at the port       contents
==============  =====================  ===============================================================
hist_*          U + 8s + k + 1         ``hist_valid`` high for an accepted beat k of input pixel s;
                                       ``hist_beat`` = k, ``hist_addr`` = {L mod 2, s},
                                       ``hist_bins`` = the slice's 24 bits of the beat
win_*           U + 8s + 11            ``win_valid`` for one cycle in every pixel slot s = 0 to 257,
                                       in every line slot of the frame, flush slots included;
                                       ``win_col[16i + 15 : 16i]`` = record of row L - 4 + i, column s
ctl_*           U + 8c + k + 7         ``ctl_valid`` for output pixel (L - 2, c), c = 0 to 255, beat k;
                                       ``ctl_beat`` = k; markers as on the output stream
cfg_*           after a commit         see Config bus
out_*           U + 8c + k + 33        output pixel (L - 2, c), beat k; zero while ``out_valid`` is low
==============  =====================  ===============================================================

``ctl_*`` runs only in the line slots that produce an output row (L = 2 to H + 1), and ``rst_n``
comes from the top's core reset synchronizer.

Slice schedule
~~~~~~~~~~~~~~

The slice runs four lanes (L = 4). Lane cycle m = 0 to 3 takes bins 4m to 4m + 3 of the slice's
16, so a pixel is finished in four cycles, and the lanes' clocks are gated off in the other four.

============================  ======================  ==================================================
step                          time                    notes
============================  ======================  ==================================================
slice input registers         port time + 1           every ``bin_slice`` input
histogram read request        U + 8c + 9              row L-2, column c, address {(L-2) mod 2, c}
histogram write request       U + 8c + 10             row L, column c, same address, if all 8 beats valid
read register                 U + 8c + 11             straight from the SRAM pins
look-ahead 1, 2               U + 8c + 19, + 27
bin shift register            U + 8c + 31 + m         bins 4m to 4m + 3 of (L-2, c)
window register               U + 8c + 29 to + 36     columns c-2 to c+2, centre (L-2, c)
lane stage A                  U + 8c + 30 + m         compare, mask and class sums
lane stage B                  U + 8c + 31 + m         six products
lane stage C                  U + 8c + 32 + m         sum, shift, subtract, clamp
result buffer                 U + 8c + 33 to + 39     four bin pairs waiting for their beat
slice output register         U + 8c + 33 + k         ``out_*``, bin pair k
============================  ======================  ==================================================

The histogram of pixel (r, c) is read just before row r + 2 overwrites it, 22 cycles before its
first bins are used. Three pixels are therefore held in registers at once: the read register and
two look-ahead words, and the shift register that feeds the lanes. With the write assembly this
is 960 flip-flops per slice.

Lane cycles 0 and 1 are zone 2q, 2 and 3 zone 2q + 1. Bin pair 0 goes from lanes 0 and 1 straight
to the output register; the other pairs wait in the result buffer (96 flip-flops) and leave one
a cycle, so the output times do not depend on L. With L = 2 the two lanes take bin pair k in lane
cycle k, need no result buffer, and keep the same output times.

Config bus
~~~~~~~~~~

After a commit ``hf_config`` sends 25 words to all slices on ``cfg_*``, one a cycle, in address
order, 0 to 24, starting in the cycle after the copy:

=========  =============================================
cfg_addr   cfg_data
=========  =============================================
3z         k01 (15:8), k00 (7:0) of zone z
3z + 1     k11 (15:8), k02 (7:0)
3z + 2     k22 (15:8), k12 (7:0)
24         ``HALO_SHIFT`` (3:0)
=========  =============================================

Slice q keeps the words of zones 2q and 2q + 1 and the shift in a staging copy (``slice_id``
gives q); the slice keeps each word by its address. ``rst_n`` clears the staging and active copies
to zero, the top's reset tables, since no words follow a core reset. Its active copy takes the staging copy when ``ctl_sof`` reaches the slice's input
register, two line periods after the start of frame that caused the commit. The previous
frame's last lane operation is long finished by then, so a frame never mixes two settings.

Latency
~~~~~~~

The longest chain starts when beat 7 of input pixel (r + 2, c + 2) is at the port, 23 cycles after
beat 0 of pixel (r, c) entered. From there: input register 1, seed detector 2, seed record 3, seed
column 4, slice input 5, window 6, lane stages 7 to 9, slice output 10 and output register 11, so
output beat 0 of (r, c) leaves 34 cycles after its input beat, plus two line periods. The
specification allows 37, and the three cycles in hand are not used.

Memories
--------

=====================  ================================  =====  ===================================================  =======================
memory                 macro                             count  organization                                         accesses per pixel
=====================  ================================  =====  ===================================================  =======================
seed line buffer       RM_IHPSG13_1P_512x16_c2_bm_bist    4     line slot m = L mod 6 in SRAM m mod 4, half m div 4  4 reads, 1 write
histogram line buffer  RM_IHPSG13_1P_512x64_c2_bm_bist    12    3 per slice, word = 16 bins x 12 bits = 192 bits     1 read, 1 write each
=====================  ================================  =====  ===================================================  =======================

The macros' clock-to-output at the slow corner is 6.3 to 6.6 ns of the 8.68 ns period, so read data
go straight into registers at the SRAM pins. Their input hold (about 1.05 ns on A_DIN and 0.8 ns on
A_ADDR) exceeds a flip-flop's clock-to-output (about 0.4 ns), so the SRAM clock pins are clocked
early against the registers around them, which also helps the read path, and delay cells pay
the rest (budget: 2,000 cells in all).

Clocks, resets and modes
------------------------

=========  ===============  ========  ==============================================================
clock      port             period    notes
=========  ===============  ========  ==============================================================
clk_core   clk_core (west)  8.68 ns   forwarded by the front end, every core register
clk_axi    clk_axi (south)  17.36 ns  clk_core divided by 2 outside the block, with 50% duty, rising
                                      edges aligned
                                      at the registers, timed with clk_core, no exception between
shift      both ports       40 ns     scan shift at 25 MHz, each domain on chains of its own
=========  ===============  ========  ==============================================================

* Each reset is asserted asynchronously and released through a two-flop synchronizer in its own
  domain (``rst_sync_n`` of ``hf_reset_sync``), which clears readies, valids, ``irq``, the
  pipeline and the output stream at once; ``test_mode`` bypasses the synchronizers.
* Registers that the other clock domain reads take a clocked copy of the reset synchronously
  (``rst_clocked_n``): the reset input through two more flip-flops of the domain, without a clear.
  Both its edges fall on a clock edge, so a reset of one domain alone changes all these registers
  at one edge, which normal setup and hold checks cover: the register file's tables,
  ``commit_pending``, ``clear_mask`` and ``clear_toggle``, and the core's status bits. They take the
  reset two edges after the first edge that samples it low and leave it with the rest of the
  domain. The commit acknowledge takes no reset, so that a copied commit finishes its handshake
  through a core reset; the AXI reset clears it one core edge after ``commit_pending`` falls.
* What changes several of those registers at once is decided from registers that the asynchronous
  reset does not clear, so that a reset's fall reaches each write or copy whole, at one edge, or
  not at all. The register file's write comes from ``address_full``, ``data_full`` and
  ``response_full`` of ``hf_regs``, which take the clocked copy; the write's holding registers load
  while these are clear. The start of frame that sets BUSY and makes the copy, with COMMIT_DONE,
  DEFAULTS and the commit acknowledge, comes from ``sof_accepted`` of ``hf_input``, a register of its
  own. Its input and the core's status events (DROPPED, RASTER_ERR and BUSY's clear at the frame's
  end) are decided from edge-only copies in ``hf_input`` of the input register's markers and of the
  raster timer's state that the schedule checks read, and from the core's copy of ``LINE_PERIOD``
  in ``hf_config``: these take the core reset synchronously from ``rst_sync_n``, so they change
  only at clock edges, and the copies in ``hf_input`` equal the registers that they repeat while
  the reset is high (an assertion in ``hf_input`` checks it in every simulation of the RTL). The
  decisions are gated by ``rst_sync_n`` itself, their only input that changes between edges, so at
  the edge after a fall each of these registers takes the next state from before the fall or the
  one the reset gives, whatever the order in which the fall reaches the registers that it clears.
  The readies, the response, the input register, the raster timer and the core's other tables
  still clear at once; the copy of ``LINE_PERIOD``, read only by the raster timer, takes its reset
  value at the first edge.
* Both clock trees at the top, and the branch to the east column, are built to one insertion
  delay that matches the slices' internal clock latency, at both corners.
* Modes: ``func`` (scan_en = 0, test_mode = 0) and ``shift`` (scan_en = 1, test_mode = 1). Full
  scan; top chains 0 to 7 are the slices' (two each), 8 to 10 the top's core domain and 11 its AXI
  domain.

Clock gating
~~~~~~~~~~~~

The register groups below sit behind an ``hf_clock_gate``, whose enable comes from registers of
its own clock in the cycle before the edge that it passes. ``scan_en`` opens every gate in shift
mode. A gated register holds its value, so each enable covers every cycle in which the
register's value is later read. A gated group with a synchronous reset has the reset in its
enable, as in ``hf_regs``. Stage s of the slice's delay line holds the ``ctl_*`` beat that
entered the slice input register s cycles earlier (stage 0). A lane cycle is a beat below 16 / L.

=============================================  =====  ====================================================  =========
registers                                      flops  enable (cycle before the edge)                        duty
=============================================  =====  ====================================================  =========
lane stage A, each lane                        76     stage 21 valid with a lane cycle                      4 / 8
zone coefficient register                      48     as lane stage A                                       4 / 8
lane stage B, each lane                        113    stage 22 valid with a lane cycle                      4 / 8
bin shift register                             192    as lane stage B                                       4 / 8
lane stage C, each lane                        12     stage 23 valid with a lane cycle                      4 / 8
result buffer                                  96     stage 24 valid with beat 0 to 6                       7 / 8
valid and beat delay lines, stages 1 to 24     96     a valid beat in any of stages 0 to 24                 busy
marker delay line, stages 1 to 24              96     a marker in any of stages 0 to 24                     markers
write assembly slot k                          24     ``hist_valid`` with beat k                            1 / 8
read register, look-ahead 1 and 2              576    beat 0 valid at stage 2 or 18                         1 / 8
seed window                                    400    ``win_valid``                                         1 / 8
kernel staging copy and active copy            200    their ``cfg_*`` word; ``ctl_sof`` at stage 0          rare
top output data and markers                    100    ``slice_valid`` or ``hist_out_valid``                 busy
=============================================  =====  ====================================================  =========

Flop counts are per slice, per lane for the lane stages, and the top's for its output register. The
duty is the share of cycles with the enable high while lines are processed, at L = 4.

The read register and the two look-ahead words load on the same edge within a line (the read of
pixel c + 2 and the look-ahead words of pixels c + 1 and c), so they shift as one register on one
gate. Every line runs all 258 pixel slots, so the reads and the second look-ahead cover every edge
on which one of them loads. The extra shifts at the first two and the last two of these edges in a
line move words that are never read. The lanes' operands after lane cycle 3 were never read, so the lanes, the coefficient register
and the shift register now hold lane cycle 3 through beats 4 to 7. The result buffer's last load
that is read happens in beat 6. A beat in stage s was in stage s - 1 in the cycle before, so the
beat line is enabled whenever a stage that reads it is valid. The valid and marker lines are reset
asynchronously, so that their enables start known, and they shift only zeros while their enable is
low, so gating them changes no value.

The top's output data and markers are reset asynchronously with ``hist_out_valid``, and take zeros
from the slices whenever ``slice_valid`` is low, so they hold zero while their enable is low. Their
enable comes from slice 0's ``out_valid`` port, which is timed to the gate at the top. The top's
input data register (``beat_data``) and the slice input registers stay on the free clock, so that
they can be clocked early for hold at the ports. Latency, throughput and the values at the ports do
not change.

Floorplan
---------

The outline is fixed at RTL freeze from the synthesized area at 52% starting utilization. The
frozen RTL gives 1.349 mm2 of standard cells (304,752 um2 per slice, 130,016 um2 at the top) and
1.982 mm2 of SRAMs, 3.331 mm2 in all, so the core must be about 6.41 mm2. We take a core of
3580.8 x 1780.38 um (7,460 sites by 471 rows, 6.375 mm2) inside a die of 3600 x 1800 um (6.48 mm2,
aspect ratio 2.0). The die edge lies 9.6 um east and west of the core and 7.56 and 12.06 um south
and north of it. The utilization that the floorplan check holds to 52% within one point is the flat
one, the synthesized cells and SRAMs of both levels over the top's core (52.3%). Counted with the
slices as blocks the top is 84% full, and a slice's cells and SRAMs fill 62% of its own core
(2990.4 x 408.24 um) at synthesis and 68% after placement and repair.

The slices are the dense part of the die, and the top's own cells and SRAMs fill about a quarter
of the columns and bands around them. The height and width that the smaller die takes away
therefore come out of the channels, the bands and the columns, and the slice keeps its size but
for 0.42 um of height, so that it spans 111 whole rows and every slice stands on the row grid:

=======================  ===============  ===============
height (um)              3.68 x 1.84 mm   3.60 x 1.80 mm
=======================  ===============  ===============
four slices              1,680.00         1,678.32
three channels           90.72            68.04
south band               26.88            15.12
north band               24.36            18.90
core                     1,821.96         1,780.38
=======================  ===============  ===============

=======================  ===============  ===============
width (um)               3.68 x 1.84 mm   3.60 x 1.80 mm
=======================  ===============  ===============
west column              470.40           451.20
slices                   3,000.00         3,000.00
east column              190.56           129.60
core                     3,660.96         3,580.80
=======================  ===============  ===============

* Slices are strips of 3000 x 419.58 um, stacked north to south, all placed R0, with their lower
  left corners at x = 460.8 um and y = 22.68 + 442.26 x (3 - slice) um in die coordinates.
  Data cross each slice from its west edge to its east edge.
* Every macro has a keep-out of 4.8 um east and west and 3.78 um north and south. A channel is six
  rows (22.68 um), of which four take cells. The channels carry the clock, reset, scan enable and
  scan chain of the east column, with their repeaters, and the bus plan lists every net in them.
  TopMetal2 power straps run over slices and channels alike.
* In a slice the three 512x64 SRAMs (784.5 x 191.3 um) lie in a row along the north edge, 2,353 um
  long, pins facing south into the logic band. The lanes and window take the east end and the band
  under the eastern SRAM, about 0.45 mm2. The write assembly and look-ahead registers lie under
  the SRAM pins.
* The west column holds the four 512x16 SRAMs (236.8 x 191.34 um) at the west core edge, stacked
  from the north edge in two pairs. In each pair the upper SRAM is R0 and the lower one MX, so that
  both face a shared logic band of 50.4 um. The column's logic takes the 214 um east of the SRAMs
  and the bands: the input registers at the west pins, the seed detector, ``hf_config``, and
  ``hf_regs`` at its south end beside the AXI pins.
* The east column holds ``hf_merge`` and the output registers (about 100 cells) beside the east
  pins, and the end of the clock, reset and scan-enable branch that crosses the middle channel.
* Slices route Metal1 to Metal5. Their grid has Metal1 rails, TopMetal1 vertical straps (the
  slice's supply pins) and Metal5 straps across the SRAMs' Metal4 supply pins.
* The top routes signals up to TopMetal1 and keeps TopMetal2 for power. Its own regions get
  Metal1 rails, TopMetal1 straps and Metal5 straps over the seed SRAMs. TopMetal2 straps, 5 um
  wide in pairs 4 um apart, run horizontally over the whole die at a sixth of the slice pitch, one
  pair in each channel, and join the top's straps and the slices' TopMetal1 pins.

The ports lie on the edges that the data flow gives them:

===============================================================  =====  ===========================================
ports                                                            edge   span (um)
===============================================================  =====  ===========================================
``hist_in_*``, ``clk_core``, ``rst_core_n``                      west   below the seed SRAMs, about 352 to 892
``hist_out_data``, 24 bits for each slice                        east   beside that slice, 140 to 280 above its base
``hist_out_valid`` and the markers                               east   in the middle channel
AXI4-Lite, ``clk_axi``, ``rst_axi_n``, ``irq``, ``scan_en``,     south  under the west column, 20 to 450
``test_mode``, ``scan_in`` 0 to 9 and 11, ``scan_out`` 8, 9, 11
``scan_out`` 0 to 7 and 10, ``scan_in`` 10                       south  under the east column, 3,470 to 3,580
===============================================================  =====  ===========================================

Spare cells
-----------

Both levels carry spare cells, so that a fix found after the layout is frozen can be made in metal
alone. They are placed in clusters with the legal placement, after the scan chains are stitched,
and every cluster holds one cell of each kind below and two tie cells that hold its inputs, eight
pins on each:

==========  ===================  ==========================  ==============================
kind        cell                 inputs low (``tielo``)      inputs high (``tiehi``)
==========  ===================  ==========================  ==============================
``nand2``   sg13g2_nand2_1       A, B
``nor2``    sg13g2_nor2_1        A, B
``inv``     sg13g2_inv_2                                     A
``buf``     sg13g2_buf_2                                     A
``mux2``    sg13g2_mux2_1        A0, A1                      S
``a21o``    sg13g2_a21o_1                                    A1, A2, B1
``flop``    sg13g2_sdfrbp_1      D, SCE                      SCD, RESET_B
==========  ===================  ==========================  ==============================

The flip-flop's clock is on the level's core clock (``clk`` in the slice, ``clk_core`` at the
top), so the tree builder takes it as a sink, and its reset is released. The cells are named
``spare_<region>_<n>_<kind>``, the ties ``spare_<region>_<n>_tielo`` and ``_tiehi``, and their
nets ``spare_<region>_<n>_low`` and ``_high``. A net never takes its tie cell's name, because the
two would clash in the Verilog netlist.

Count and spread
~~~~~~~~~~~~~~~~

The aim is a spare of every kind within 100 um of every logic cell, measured between cell centres,
so that a fix needs no long new wire. Logic cells here are all standard cells except fillers, tie
cells, antenna diodes, buffers, delay cells and the clock tree's cells, because a fix on a buffer
is a resize or a removal and needs no spare. We cut each region into the
fewest equal tiles whose centre lies within a reach of every point of the tile, and put a cluster at
each centre. On the release 1.1 layout the reach sets the count as below (nine cells a cluster,
share of the level's placed cells):

==========  ==============  ===========  ===========  ============  =========  =========
reach (um)  slice clusters  slice share  slice worst  top clusters  top share  top worst
==========  ==============  ===========  ===========  ============  =========  =========
100         46              1.8%         94 um        53            5.1%       93 um
140         22              0.8%         136 um       30            2.9%       132 um
200         13              0.5%         177 um       19            1.8%       181 um
300         9               0.3%         252 um       13            1.2%       244 um
==========  ==============  ===========  ===========  ============  =========  =========

A count of 1% (about 26 clusters in a slice and 10 at the top) leaves spares some 130 um from the
slice's logic, and at the top it cannot give each region a cluster. The top's 4,600 logic cells are
spread thinly over the west column, the seed SRAMs' shared bands and the east column, and it is the
area and not the cell count that sets the number of clusters. We take the 100 um reach at both
levels. A slice carries 414 spare cells and the top 477, 1.7% and 5.0% of the other placed cells of
the routed levels, and the whole design 2,133. The cell budget counts them apart from the placed
cells.

The gates and ties cost only leakage. The flip-flops cost clock power, because their clock runs
free and its tree must branch out to every cluster. At the bench's workload a slice takes 10.42 mW
against 9.59 mW without spares (0.23 mW in the spare flip-flops and 0.60 mW in the clock branches
that reach them), and the top's own logic 6.86 mW against 6.07 mW. Both stay under the release's
power goals, and the whole design comes to about 48.7 mW against 59.0 mW.

Regions follow the data flow:

======  ========  ===============================================  ======================================  ============
level   region    area                                             logic                                   clusters
======  ========  ===============================================  ======================================  ============
slice   write     band under the western SRAM                      input registers, write path             5 x 2
slice   control   band under the middle SRAM                       delay line, read and look-ahead words   5 x 2
slice   lanes     band under the eastern SRAM, and the east end    lanes, window, kernel                   9 x 2, 4 x 2
top     regs      west column below the histogram input pins       AXI slave and registers                 3 x 3
top     input     west column from those pins to the seed SRAMs    input checks, seed detector             3 x 5
top     seed      east of the seed SRAMs, and each pair's band     seed line buffer                        2 x 6, 2, 2
top     channels  first 100 um of each channel                     west column logic that spills over      1 each
top     merge     east column from the lowest to the highest       output merge                            1 x 10
                  output pin
======  ========  ===============================================  ======================================  ============

A cluster is about 20 um wide in three rows (the flip-flop, then the tie cells, NAND, NOR, inverter
and buffer, then the MUX2 and AND-OR) and is fixed on legal sites before legalization, which moves
the cells around it. Left movable, single spares in the lanes' dense band were pushed 35 um out of
their cluster. The legalizer refuses fixed cells under the pin room kept at the SRAMs, which fills
the seed SRAMs' shared bands but for one row, and a cluster there lies in that row as one line.

Protection and scan
~~~~~~~~~~~~~~~~~~~

* The gates, the tie cells and the tie nets are dont_touch, so design repair, tie repair, timing
  repair and the tie merge leave them alone.
* The flip-flops are not dont_touch, because the tree builder must move their clock pins onto its
  leaves and stops on a dont_touch sink. Nothing else reaches them, since their outputs are open.
* The scan chains are stitched at global placement, before the spares exist. The spare flip-flops
  stay off the chains with their scan enable low, and the floorplan check lists them. The scan
  shift check traces each chain back from its scan output, so the spares do not enter it.

An ECO on the routed database clears dont_touch on the chosen spare and its tie net, takes the
inputs off the tie net, connects the fix, destroys the wires of the changed nets and routes them
again. A spare flip-flop keeps its clock leaf, or is moved to a leaf of ``clk_axi`` for a fix in
the register file. A spare whose output drives a net counts as in use.

Checks
~~~~~~

* ``make spare-report`` prints the spares of each level by kind and region and the worst distance
  from a logic cell to a free spare of each kind. It fails on a region without one of the kinds, a
  spare of another cell, an input that no tie cell holds, a tie over eight pins or a distance over
  100 um.
* ``make check-floorplan-placed`` counts the clusters (46 in the slice, 53 at the top) and checks
  their kinds, ties and dont_touch on the placed databases.
* ``make spare-report-fault`` and ``make check-floorplan-spare-fault`` must fail on damaged copies.

ECO stage
---------

Each level ends its layout with an ECO stage (``flow/bin_slice/eco.tcl``, ``flow/hawkfish/eco.tcl``)
that runs one round of edits on the routed database. Every build uses it, because the repair on
extracted wires is such a round: nets that the router leads round the SRAMs can come out longer than
their global routes and break a capacitance limit, and the routed clock trees differ from their
global routes by up to 0.1 ns, which breaks hold on short paths between trees.

A round takes these steps:

* The routed database of the route stage is loaded and timed on extracted wires, which the flow
  extracts with the kit's rules and the sign-off's corner factors. A round on a released database
  (``make eco-round-bin_slice ECO_PARASITICS=DIR``, and the same for ``hawkfish``) loads the final
  database instead and times it with the parasitics that its sign-off wrote into DIR, since those
  describe the released wires.
* The edits are made: design-rule repair with a 10% margin and hold repair to 0.03 ns.
* Cells that kept their master and place are locked while the new and resized cells are legalized,
  so nothing else moves.
* The changed nets are routed incrementally, globally and then in detail. The antenna check runs
  after each detailed route, and up to three rounds of diode repair follow while it finds a
  violation.
* Fillers are placed again before each detailed route, and the GDS is streamed from the result.

The stage writes the number of cells added, removed, resized and moved and of nets rerouted, and
the slack at both corners before and after, to its log, and lists each change in
``reports/8_eco.changes``.

Functional changes
------------------

Changes to the function after the RTL freeze are patches, applied in the order that the Makefile
lists (``SRC_PATCHES``: the bench's, then the RTL's, each in the order of the table below) to a copy
of the RTL, bench and model by ``make sources`` (``build/src``); ``rtl/``, ``tb/`` and ``model/`` stay as
released, and the lock holds them. Both grades' tops are synthesized and laid out from the copy; the
strips' RTL has no patch.

==========================================  ==========================  ==========================================
patches                                     change                      first in
==========================================  ==========================  ==========================================
``eco/rtl.patch``, ``eco/bench.patch``      commit acknowledge without  release 1.3, as ECO 1 in metal on
                                            reset (interface            release 1.2's top
                                            specification, Commit)
``eco/rtl_reset.patch``,                    clocked resets for the      release 1.6, with both tops laid out
``eco/bench_reset.patch``                   registers that the other    again
                                            domain reads (Resets)
``eco/rtl_whole.patch``,                    a write, and a start of     release 1.7, with both tops laid out
``eco/bench_whole.patch``                   frame with its copy, whole  again
                                            at a reset's fall (Resets,
                                            Commit)
``eco/rtl_events.patch``,                   start of frame and status   release 1.8, with both tops laid out
``eco/bench_events.patch``                  events from edge-only       again
                                            registers (Resets, Commit)
==========================================  ==========================  ==========================================

ECO 1 was made in metal on release 1.2's routed top: spare cells rewired, four nets rerouted, no cell
added or moved (runs/eco1.rst). The clocked resets need four new flip-flops and a reset net of their own
to the enables of 117 clock gates, the data of every table byte and the status registers, more than
the spares near them can carry, so both tops are laid out again from the patched copy and ECO 1's
metal change is no longer built. The decisions of release 1.7 add two flip-flops, move two others
from the asynchronous reset to the clocked one and move the write's holding-register gates, the
status bits and the copy onto them, so both tops are laid out again for it too. Release 1.8's edge-only
copies add 24 flip-flops and their logic to ``hf_input``, move the copy of ``LINE_PERIOD`` from the
copy's clock gate and the asynchronous reset to the free clock and the synchronous one, and move the
start of frame's and the status events' inputs onto them, again more than spare cells can carry, so
both tops are laid out again from the patched copy. ECO 1's scripts
(``flow/hawkfish_eco1``, ``signoff/hawkfish_eco1.toml``, ``designs/hawkfish_eco1.json``) stay in the
tree, outside the build and CI, and run at commit 7cab790.

Fill
----

The block goes to chip integration with its fill in place, so that the kit's density rules pass
inside its outline and the chip's fill stays out of it. Fill is a stage after the final database:
``scripts/fill.py`` adds floating tiles on the kit's filler datatype (22) to each level's GDS, in
the level's own cell, and writes ``filled.gds`` beside ``final.gds``. The routed databases and DEFs
do not change.

Before fill, the kit's density deck gave these figures on release 1.3's GDS (global density, and
the lowest 800 um window where the deck marked one; the strip is 420 um tall, and the deck marked
no window on it):

==========  =========  ============  ===================  ===============================
layer       minimum    strip         frozen top           ECO'd top
==========  =========  ============  ===================  ===============================
Activ       35%        32.95%        31.73%               31.73%
GatPoly     15%        20.88%        21.72%               21.72%
Metal1      35%        29.89%        27.38%, window 23.8  as the frozen top
Metal2      35%        18.04%        15.71%, window 7.7   as the frozen top
Metal3      35%        25.91%        22.05%, window 12.5  as the frozen top
Metal4      35%        20.98%        18.64%, window 7.5   18.65%, otherwise the same
Metal5      35%        25.93%        21.65%, window 10.4  as the frozen top
TopMetal1   25%        10.40%        10.86%               10.86%
TopMetal2   25%        0.00%         13.74%               13.74%
==========  =========  ============  ===================  ===============================

Every metal and Activ fails at both levels, and only GatPoly passes. The windows of 800 um must
also reach 25% on Activ and Metal1 to Metal5, and no layer may exceed its maximum (55% on Activ,
60% on Metal1 to Metal5 globally, 65% and 75% in a window, 70% on the top metals).

Which level fills what:

* The strip fills every layer inside its outline. Its own sign-off judges TopMetal2 on the strip's
  GDS, so the strip carries TopMetal2 fill too, and keeps free the bands under the top's TopMetal2
  strap pairs. The fill script reads those straps from the top's DEF and maps them into the strip's
  frame for each placement. They fall in the same place in all four, since the strap pitch is a
  sixth of the strip pitch.
* The top fills every layer outside the strips.

Tiles come from the kit's fill rules (width 1 to 5 um below TopMetal1, 5 to 10 um on the top
metals, at least 0.42 um to other fill and to drawn metal, 3 um on the top metals). They run along
the layer's routing direction. A layer is filled in passes, from the widest space to drawn shapes
down to the narrowest, and stops once it reaches its target, so that tiles stand as far from the
wires as the density allows:

==========  ==========================  ======  ================  ======  ========
layer       tiles (um, largest first)   space   space to drawn    margin  target
==========  ==========================  ======  ================  ======  ========
Metal1      5 x 2, 5 x 1, 2 x 2, 1 x 1  0.45    1.0, then 0.5     1.0     38%
Metal2      2 x 5, 1 x 5, 2 x 2, 1 x 1  0.45    0.5               1.0     all room
Metal3      as Metal1                   0.45    0.5               1.0     all room
Metal4      as Metal2                   0.45    1.0, then 0.5     1.0     38%
Metal5      as Metal1                   0.45    1.0, then 0.5     1.0     38%
TopMetal1   10 x 5, 5 x 5               6.0     3.0               3.0     28%
TopMetal2   5 x 10, 5 x 5               3.0     3.0               3.0     28%
Activ       5 x 5, 3.4 x 3.4, 2 x 2,    0.6     0.42 to Activ     1.1     all room
            1 x 1
==========  ==========================  ======  ================  ======  ========

Metal2 and Metal3 reach 35% only with every gap filled at the nearest space, since SRAMs take 36%
of the strip and Metal1 to Metal4 stay out of them. TopMetal1 tiles stand at twice the kit's space,
which still meets its minimum, and fill first where no Metal5 wire lies within 0.5 um below, which
keeps less fill over the strip's long Metal5 nets. Each tile is placed in a footprint half a tile
space wider on every side, so that tiles in two parts of the room that nearly touch still keep
their space.

Keep-outs:

* The SRAMs on Metal1 to Metal4, since their arrays use those layers. Metal5 and the top metals may
  cross them.
* Every cell, SRAM and strip on Activ, so that no device layer lies over a cell. Activ fill keeps
  the kit's spaces to Activ (0.42 um), GatPoly and contacts (1.1 um), NWell edges and TRANS
  (1.0 um). GatPoly needs no fill.
* The margin inside each level's outline (1.0 um on Metal1 to Metal5, 3.0 um on the top metals,
  1.1 um on Activ). Fill on both sides of a strip's edge then keeps its spacing, and a top wire that
  meets a strip pin from outside keeps its space to the strip's fill.
* The top's TopMetal2 strap pairs in the strip, and the strips at the top.
* Every clock wire of the level's DEF (nets marked USE CLOCK): no tile within 1 um beside it on its
  own layer, nor within 0.5 um of it on the layers above and below. Without this, fill loaded the
  top's clk_core trunks on Metal5 and TopMetal1 more than the clk_axi tree, whose latency comes
  mostly from buffers, and the estimate below put clk_axi to clk_core hold at -0.175 ns.

Budgets
-------

===========================================  ==========================================================
item                                         figure
===========================================  ==========================================================
core period, slow corner 1.08 V 125 C, OCV   8.68 ns, 5%; setup uncertainty 0.26 ns, hold 0.05 ns
hold                                         also at the fast corner
hist_in_* input delay                        3.5 ns max, 0 min
hist_out_* output delay                      4.3 ns max, 0 min
s_axi_*, irq                                 9.5 ns in and out, on clk_axi
scan ports in shift                          10 ns in and out, on the 40 ns clock
static IR drop                               3% per rail: 2.0% inside a slice, 1.0% in the top's grid
latency                                      2 x LINE_PERIOD + 34, equal in all slices (limit 37)
throughput                                   one pixel per 8 cycles
cells                                        77,000 in all (est.); 85,567 at synthesis (20,172 per slice, 4,879 top)
===========================================  ==========================================================

Timing with fill
~~~~~~~~~~~~~~~~

Release 1.4 adds metal fill to each level's GDS after the final database. Neither the flow's
extraction nor the sign-off sees it, so we add an estimate of its capacitance to each level's
extracted parasitics and time both levels and the flat design again. The figures below are an
estimate from the fill's measured coverage, not an extraction of the filled layout.

For a wire on routing layer n, the fill adds per um of length::

    dC(n) = 2 beside(n) e t(n) / s(n)  +  below(n) Cplane(n, n-1)  +  above(n) Cplane(n, n+1)

* beside(n) is the share of a 2 um band beside the layer's drawn shapes that is fill of the same
  layer, and s(n) the nearest space to drawn shapes at which that layer's fill was placed. The
  term is the parallel-plate capacitance of both side walls (thickness t(n)) to that fill.
* below(n) and above(n) are the shares of the layer's drawn area that lie under or over fill of
  the next layer down or up.
* Cplane(n, m) is the capacitance per um of a minimum-width wire on layer n to a full plane on
  layer m, area and fringe.
* e = 4.1 e0.

Fill is taken as grounded, which bounds each term from above. The side walls and the two faces are
separate parts of the wire's surroundings, so the three terms add. Fill only stands where there is
no metal, and the shares are measured on the filled layout, so a wire in a dense region gets little.

Cplane follows Sakurai and Tamaru, "Simple formulas for two- and three-dimensional capacitances"
(IEEE Transactions on Electron Devices, 1983), for a line of width w and thickness t at a height h
over a plane: e (1.15 w/h + 2.80 (t/h)^0.222). As a check we set it beside Yuan and Trick, "A
simple formula for the estimation of the capacitances of two-dimensional interconnects in VLSI
circuits" (IEEE Electron Device Letters, 1982): e (w/h + 0.77 + 1.06 (w/h)^0.25 + 1.06 (t/h)^0.5).
The two agree within 8%, and we use the larger, Sakurai and Tamaru's. At Metal5 over TopMetal1
(w/h = 0.24) and Metal1 (0.30) the width lies at or below the first formula's fitted range.

=====================  ========  ======  ===================  ================
wire, plane            w (um)    h (um)  Sakurai and Tamaru   Yuan and Trick
                                         (fF/um)              (fF/um)
=====================  ========  ======  ===================  ================
Metal1, Metal2         0.16      0.54    0.1085               0.1010
Metal2 to Metal4,      0.20      0.54    0.1149               0.1081
either neighbour
Metal5, Metal4         0.20      0.54    0.1149               0.1081
Metal5, TopMetal1      0.20      0.85    0.0998               0.0925
TopMetal1, Metal5      1.64      0.85    0.2035               0.2024
TopMetal1, TopMetal2   1.64      2.80    0.1188               0.1154
=====================  ========  ======  ===================  ================

Thicknesses and isolator heights are from the SG13G2 Process Specification Rev. 1.2, section 2.16
(Layer Thickness Values), and e_r = 4.1 from its section 1.1; the widths are the technology LEF's
minimum widths. The inputs stand in ``scripts/layer_stack.toml``.

The shares and spaces come from each level's fill log (``build/LEVEL/logs/fill.log``), one tile line
and one coupling line per layer::

    fill: Metal3       33709 tiles, density 25.91% -> 38.10% of the area filled here, nearest 0.5 um
    fill: coupling Metal3    beside 0.1234 below 0.0560 above 0.0780

* The strip's log applies to the strip's nets, and each top's log to that top's nets.
* A ``-`` stands where a layer has no neighbour. Every ``fill:`` line must be a tile line, a coupling
  line, a clock coupling line or one of the fill script's three notes (the top's TopMetal2 straps
  kept free, the clock nets kept clear, the GDS written).
  Every routing layer of the level needs both lines, and a share must lie between 0 and 1. Anything
  else stops the run.
* A net's added capacitance is the sum over layers of its routed length on the layer (from the
  routed DEF) times dC. It is added as ground capacitance to the net's nodes in proportion to their
  ground capacitance in the nominal SPEF, or to the driver where the net has none. The corner
  factor (1.12 at the slow corner, 0.88 at the fast one) then applies to it as to the rest.
* Clock nets (USE CLOCK in the DEF) take the figures of the clock wires, which the fill keeps clear
  of, from the log's clock coupling lines: the share of a 2 um band beside them that is fill, at the
  nearest space of 1 um, and the shares over and under them, which the keep-out leaves at zero.
* With every share zero the fill SPEFs equal the flow's corner files byte for byte
  (``make fill-spef-zero``).

``make -j2 fill-timing THREADS=4`` writes the fill SPEFs, times the strip alone at each corner,
writes the strip's timing views from its fill SPEFs (one corner a session, into
``build/fill-timing/fill/views``), times each top alone on its own fill SPEFs and those views, and
runs the flat timing script on the fill SPEFs of both levels for each top. The same runs on the
corner files give the figures without fill. Each run is in functional mode with one corner a
session, except the flat one, which loads both. The target prints a PASS or FAIL line per level,
top and corner, and fails on any negative slack, a missing fill log or a run that did not finish.
``make fill-timing-fault`` must fail on a test log whose shares no fill can reach
(``tests/cases/fill_absurd.log``, setup goes negative), on a log without a layer's coupling line and
on one with an unparsed line.

These are the figures of ``make -j2 fill-timing THREADS=4`` at commit 24d3f1b, on the fill logs of
that commit's fill stage. They are estimates. The columns without fill are the same runs on the
flow's corner files; the sign-off extracts with its own rules (strip setup +0.647 ns there).

========================  ======  =================  =================  =================  =================
level                     corner  setup, fill (ns)   setup, no fill     hold, fill (ns)    hold, no fill
========================  ======  =================  =================  =================  =================
bin_slice                 slow    +0.174             +0.666             +0.245             +0.238
bin_slice                 fast    +2.738             +2.827             +0.088             +0.084
hawkfish, hawkfish_eco1   slow    +1.743             +1.804             +0.125             +0.113
hawkfish, hawkfish_eco1   fast    +3.548             +3.583             +0.032             +0.031
flat, either top          slow    +0.174             +0.666             +0.022             +0.014
flat, either top          fast    +3.554             +3.589             +0.032             +0.030
========================  ======  =================  =================  =================  =================

No endpoint is negative in any run. The fill adds 42.5 pF to the strip's nets and 24.2 pF to a
top's, before the corner factor, against 320 pF and 124 pF of extracted wire at the typical corner.
The strip's slow setup loses 0.49 ns, on the paths whose long Metal5 nets are driven by small cells.
Its Metal5 wires take 0.030 fF/um more (34% of the layer's 0.086), over half of it from TopMetal1
fill above them.

Speed grades
------------

The block has two speed grades. The base grade runs clk_core at 8.68 ns (115.2 MHz) and is the one
of releases 1.0 to 1.4. The 125 MHz grade runs clk_core at 8.0 ns and clk_axi at 16.0 ns, for a
front end that forwards 125 MHz. It has the same RTL, outline, pin positions, SRAMs and line of
2,400 cycles (19.2 us), and the same latency in cycles. It is a second implementation with its
own masks: its strip is laid out again (``bin_slice_125mhz``), and its top (``hawkfish_125mhz``) is
built from the patched sources on that strip's views, as the base top is on the base strip's. The
base strip is not touched, since the top's synthesis and tree builder read the strip's views.

==========================================  ===================  ===================
item                                        base grade           125 MHz grade
==========================================  ===================  ===================
clk_core, clk_axi                           8.68, 17.36 ns       8.0, 16.0 ns
shift                                       40 ns                40 ns
uncertainty, setup / hold                   0.26 / 0.05 ns       0.26 / 0.05 ns
core data window                            8.42 ns              7.74 ns
AXI port paths inside the block             7.60 ns              6.24 ns
reset ports, ``set_max_delay``              8.68 ns              8.0 ns
top port delays                             as in Budgets        the same in ns
delay cells, placed cells (spares apart)    150, 104,560         150, 106,650
power at the workload, strip / in all       13.3 / 59.0 mW       14.4 / 64.0 mW
==========================================  ===================  ===================

The grade's period is set once, in ``constraints/grade_125mhz.sdc``, and read by each of its
constraint files (``LEVEL_125mhz_MODE.sdc``). The layout scripts are those of the base grade and take
the grade from ``FLOW_GRADE``, which names the level's build folder, netlist and constraint files.
The 125 MHz cell budget is 2% over the base grade's, for repair at the faster clock. Its power
goals are the base grade's scaled by 125 / 115.2.

Paths of release 1.4 at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We first timed the released strip and ECO'd top with the grade's constraints, without fill and with
the fill estimate (``make path-classes`` on release 1.4's build, setup at the slow corner, hold at
the fast one, the strip's ports with the budgets derived below). Each endpoint was given the first
class that its path fits: SRAM read, SRAM input, the halo shift into lane stage C
(``u_kernel.halo_shift`` to a lane's ``corrected`` register), a strip boundary, a port, a clock
crossing, scan data, and last a long net behind a small driver (a drive 1 or 2 cell with over
40 fF of wire, about 160 um, or over 400 um of route).

==============================  ==============  ================  ==================================================
class, level                    no fill (ns)    fill (ns)         cause
==============================  ==============  ================  ==================================================
halo shift to stage C, strip    -0.014, 1 end   -0.506, 47 ends   an inv_1 and a nand2_2 each drive about 200 fF
                                                                  over 720 um, 2.6 ns of the path
long net, small driver, strip   +0.027          -0.428, 16 ends   window, kernel and bin index registers feed the
                                                                  lanes through buf_1 and or2_1 on 0.7 to 1.1 mm
SRAM read, strip                +0.189          +0.033            read registers 0.7 to 0.9 mm from the SRAM pins
                                                                  behind two buf_1
reset port, strip               +0.600          +0.468            ``rst_n`` spread by chains of about 14 repair
                                                                  buffers, 3.0 ns inside the strip
output port, strip              +1.798          +1.508            out_bins register to port over 1.3 mm
SRAM read, top                  +1.124          +1.063            seed SRAM clock to output 6.5 ns, one buf_1
strip boundary, top             +1.363          +1.119            core reset to strip 3 through 14 repair buffers
clk_axi to clk_core, top        +1.370          +1.244            ``u_regs.commit_pending`` into the seed count
==============================  ==============  ================  ==================================================

Flat timing gives the strip's figures in all four places, and the strip boundary at +1.151 ns
(+0.901 with fill). No hold endpoint is negative in any run at 8.0 ns: the worst is +0.030 ns on
``hist_in_data[95]``, flat at the fast corner. The top has over 1 ns at 8.0 ns. The strip misses
only with fill, and almost every miss is a long wire behind a small cell, which the base strip's
repair priced without the fill's capacitance.

Plan by class
~~~~~~~~~~~~~

* Long nets behind small drivers, and the halo shift among them: repair in the 125 MHz grade sees
  the fill's capacitance. Each routing layer's capacitance takes the fill estimate's addition for
  the strip on release 1.4 (Metal2 0.0130, Metal3 0.0251, Metal4 0.0151 and Metal5 0.0295 fF/um;
  at the top 0.0279, 0.0344, 0.0316 and 0.0153), and the placement estimate's wire 13% more (20% at
  the top), the share that fill added to the extracted wire. Drivers are then sized for their wire
  as repair places them. The halo shift registers stay in the lanes' region with stage C.
* SRAM reads: the SRAM clocks stay 1.0 ns early in the strip and 0.8 ns at the top.
* Ports: the strip's budgets are derived again for the 7.74 ns window (below).
* AXI-to-core copies keep one core period, as in the base grade.
* Hold at the 125 MHz top, found on its first layout (240 delay cells in the grade against 150):
  the tree stage pads hold on placement estimates, on which the seed buffer's gated branches stand
  further apart than routed, and sizes port buffers into delay cells. The ECO stage takes the
  padding out, sizes the port buffers back to buffer_ports' cell and repairs hold again on the
  extracted wires (run record of the speed grade, attempts 1 to 4).

Port budgets of the 125 MHz strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each budget is the top's share of the 7.74 ns window from the mean clock arrival, and the strip has
the rest. The needs below are the worst of the four strips, with the fill estimate, from release
1.4 at 8.0 ns. The leftover is shared about evenly between the two sides.

=====================  ===========  ==========  ============  ===================
strip port             strip needs  top needs   budget (top)  margin top / strip
=====================  ===========  ==========  ============  ===================
data inputs            1.74 ns      3.78 ns     4.8 ns        1.02 / 1.20 ns
``rst_n``              3.17 ns      3.69 ns     4.1 ns        0.41 / 0.47 ns
outputs                3.23 ns      1.69 ns     3.0 ns        1.31 / 1.51 ns
``scan_in`` in func    0.84 ns      5.40 ns     6.1 ns        0.70 / 0.80 ns
``scan_out`` in func   1.15 ns      4.43 ns     5.5 ns        1.07 / 1.09 ns
=====================  ===========  ==========  ============  ===================

The top's needs of ``scan_in`` and ``scan_out`` include its own port delays, since the chains come
from the south pins. The base grade's strip gave the scan ports the data budgets, which at 7.74 ns
the top could not meet. The 125 MHz top's flat timing then checks the split in all four places
(see the run record of the speed grade).
