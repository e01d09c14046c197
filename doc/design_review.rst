Design review
=============

The plan was reviewed before design work against the statement of work alone, by working
concrete cases through it. A second reading added cases S1 to S5. Each finding below names the
failing case, the fix that went into the specification (doc/plan.rst, doc/interface.rst) and the
test or run that covers it. Bench runs are named by their plusargs (``+test=NAME``).

======  ========  ==========================================================  ==============================================  ==========================================
id      severity  failing case                                                fix                                             covered by
======  ========  ==========================================================  ==============================================  ==========================================
R1      medium    Pixel (10, 100) is read at cycle 9 and used until 36; the    Three-pixel look-ahead (read register, two      bench ``edges``: seeds in every bin of a
                  next three reads land at 19, 27 and 35, so a two-pixel       look-ahead words, shift register); read and     slice over consecutive pixels, against the
                  look-ahead loses bins 12 to 15 or reads row 12.              write cycles fixed in the plan (Slice           model
                                                                               schedule).
R2      medium    L = 3 gives 16/3 cycles a pixel and beats that mix two lane  L is 2 or 4 only, set at the first synthesis    synthesis run record: cells at L = 2 and
                  cycles.                                                      to the value nearest 77,000 cells.              L = 4
R3      high      TopMetal2 and the Metal1 rails are both horizontal, so the   Top regions get Metal1 rails, TopMetal1         sign-off grid and ir at the top; CI
                  top's grid reaches one rail in ten; the seed SRAMs' Metal4   straps and Metal5 over the seed SRAMs;          check for unconnected supplies
                  pins get no Metal5.                                          TopMetal2 joins them.
R4      medium    The east end of a slice (0.272 mm2) is 108% full with lanes  Lanes and window take the east end and the      slice placement run record: density map
                  and window; the die at 3.65 x 1.82 mm is 53%, not 52%.       band under the eastern SRAM; die 3.68 x        and utilization by region
                                                                               1.84 mm.
R5      medium    Slice flops sit 2.2 ns of insertion from the slice clock     Both top trees and the east-column branch       placed timing reports of both levels; flat
                  pin, the AXI tree about 0.6 ns: about 750 AXI-to-core bits   are built to one insertion delay that matches   timing across the levels (first full pass)
                  fail hold.                                                   the slices', at both corners.
R6      medium    SRAM input hold (1.05 ns on A_DIN, 0.8 ns on A_ADDR) is      SRAM clock pins clocked early; delay cells      hold at both corners in each level's
                  0.65 ns more than a flip-flop's clock-to-output, on 976      pay the rest, up to 2,000 cells.                sign-off; run record of the skew applied
                  pins.
R7      medium    A start of frame after the sixth of 23 table writes runs     COMMIT register; copy at an accepted start of   bench ``tables`` and ``resets``
                  half the zones old; an AXI reset makes the next frame copy   frame only while a commit is pending; an AXI
                  reset values.                                                reset cancels the commit and the core keeps
                                                                               its tables.
R8      high      A start of frame in cycle 1 or 2 after a core reset is       The first accepted edge is given (edge 3);      bench ``resets``: start of frame at edges
                  dropped with no flag and the whole frame is lost.            ignored beats set STATUS.DROPPED.               1, 2 and 3 after release
R9      medium    Clear-on-read holds the clear for two core edges and wipes   Write-1-to-clear applied in exactly one core     bench ``registers``: event at the clear's
                  an event registered at either.                               cycle; an event in that cycle wins.             edge and the edges around it, both phases
                                                                                                                               of clk_axi
R10     medium    A line start 4 cycles late either moves D to 38 or decodes   The timer runs on LINE_PERIOD alone; an          bench ``raster``: early and late line,
                  the line four beats off.                                     off-schedule input is a raster error and is     missing and extra beat, wrong markers
                                                                               ignored until the next start of frame.
R11     low       AXI ready combinational on valid needs 9.5 + 9.5 ns in a     Every AXI output registered.                    top timing on s_axi_* ports
                  17.36 ns period.
R12     low       During the two blank lines hist_valid is low, so reads tied  Reads and lanes follow the processing stream    bench ``edges``: last two rows and
                  to it never happen and the last two rows never leave.        (ctl_*), which runs through the flush.          columns against the model
R13     low       Below 2,064 the 258 pixel slots of a line overlap the next.  LINE_PERIOD at least 2,080; lower writes are    bench ``registers``
                                                                               refused with SLVERR.
S1      high      At LINE_PERIOD 2,080 the last row leaves at 6,241, after     The detector tables, threshold and line period  bench ``tables``: frames at 2,080 with the
                  the next frame's first beat (6,240); a commit then has no    are copied in one cycle at the accepted start   minimum gap, commit on both sides of the
                  safe time, and the 24 kernel words cannot be sent in time.   of frame; kernels go to a staging copy in each  start of frame
                                                                               slice, made active at that slice's processing
                                                                               start of frame, two line periods later.
S2      medium    Tables written while a commit waits mix two sets; a second   While COMMIT_PENDING, table and COMMIT writes    bench ``tables`` and ``registers``
                  COMMIT in the clearing cycle has no outcome; an AXI reset    get SLVERR; the copy is one parallel cycle, so
                  during the copy copies reset values.                         an AXI reset at its edge leaves it whole.
S3      medium    After a core reset alone the core's tables are undefined     A core reset restores the reset tables and sets  bench ``resets``
                  and never reloaded.                                          STATUS.DEFAULTS until the next commit.
S4      medium    An asynchronous reset of one domain changes registers that   Registers read by the other domain take the      sign-off crossings (reset scheme); timing
                  the other domain samples inside its setup window.            synchronized reset synchronously, so their      of the clk_axi to clk_core paths; bench
                                                                               change falls on a clock edge and is timed.      ``resets``
S5      medium    A restart after an input error, while rows still leave,      A start of frame is refused, as a raster error,  bench ``raster``: restart in the flush at
                  either loses those rows or runs two schedules into the       until the flush after the frame's last complete  several pixel phases
                  single-port SRAMs.                                           row has ended.
======  ========  ==========================================================  ==============================================  ==========================================
