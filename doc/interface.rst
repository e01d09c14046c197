Hawkfish-FLS interface specification
====================================

Hawkfish-FLS takes one histogram stream on its west edge and gives the corrected stream on its
east edge, with the same format and a fixed delay. Software sets it up through an AXI4-Lite slave
on the south edge. This specification gives everything that is seen at the ports and registers,
and is the reference for the testbench and the reference model.

Times are counted in rising edges of ``clk_core`` unless ``clk_axi`` is named. An input "at edge n"
is sampled by the block at that edge. An output "at edge n" changes just after edge n and is
sampled by the receiver at edge n + 1. Every rising edge of ``clk_axi`` is also a rising edge of
``clk_core``.

Ports
-----

=====================  ======  =====  ========  ================================================
port                   dir     width  clock     function
=====================  ======  =====  ========  ================================================
clk_core               in      1                core clock, 115.2 MHz
rst_core_n             in      1                core reset, active low, asynchronous assertion
hist_in_valid          in      1      clk_core  a beat is present
hist_in_data           in      96     clk_core  eight 12-bit bins
hist_in_sof            in      1      clk_core  first beat of a frame
hist_in_sol            in      1      clk_core  first beat of a line
hist_in_eol            in      1      clk_core  last beat of a line
hist_in_eof            in      1      clk_core  last beat of a frame
hist_out_valid         out     1      clk_core  a corrected beat is present
hist_out_data          out     96     clk_core  eight corrected bins
hist_out_sof           out     1      clk_core  markers, as at the input
hist_out_sol           out     1      clk_core
hist_out_eol           out     1      clk_core
hist_out_eof           out     1      clk_core
clk_axi                in      1                register clock, clk_core / 2 with 50% duty, rising
                                                 edges aligned
rst_axi_n              in      1                register reset, active low, asynchronous assertion
s_axi_aw*              in/out         clk_axi   awaddr[11:0], awvalid, awready
s_axi_w*               in/out         clk_axi   wdata[31:0], wstrb[3:0], wvalid, wready
s_axi_b*               in/out         clk_axi   bresp[1:0], bvalid, bready
s_axi_ar*              in/out         clk_axi   araddr[11:0], arvalid, arready
s_axi_r*               in/out         clk_axi   rdata[31:0], rresp[1:0], rvalid, rready
irq                    out     1      clk_axi   interrupt, active high, level
scan_en                in      1                scan shift enable; 0 in functional mode
test_mode              in      1                bypasses the reset synchronizers; 0 in functional mode
scan_in                in      12               scan chain inputs
scan_out               out     12               scan chain outputs
=====================  ======  =====  ========  ================================================

Every output is driven from a register. No output depends combinationally on an input.

Histogram streams
-----------------

Beat format
~~~~~~~~~~~

A pixel is eight beats k = 0 to 7 on consecutive edges. In beat k,
``hist_in_data[24q + 12j + 11 : 24q + 12j]`` is the count of bin 16q + 2k + j, for quarter
q = 0 to 3 and j = 0, 1. The output uses the same layout.

A line is 256 pixels, 2,048 beats on consecutive edges. Lines start every ``LINE_PERIOD`` edges,
and a frame is one or more lines. ``hist_in_sof`` marks beat 0 of pixel 0 of line 0,
``hist_in_sol`` beat 0 of pixel 0 of each line, ``hist_in_eol`` beat 7 of pixel 255 of each line,
``hist_in_eof`` beat 7 of pixel 255 of the frame's last line. Markers are read only with
``hist_in_valid`` high. The number of lines is taken from ``hist_in_eof``, so a frame may have any
height. Between the start of a frame's last line and the next start of frame there must be at
least three line periods (two blank line periods).

Schedule
~~~~~~~~

A start of frame (a beat with ``hist_in_valid`` and ``hist_in_sof``) that is accepted at edge n0
fixes the schedule of the whole frame: beat k of pixel c of line r is expected at edge
n0 + r x LP + 8c + k, where LP is the committed ``LINE_PERIOD`` (see Commit). A start of frame is
accepted when the block is idle: no frame is in progress and the core is not in reset.

Each beat of the frame is checked at its edge:

* ``hist_in_valid`` must be high at the 2,048 edges of each line and low between lines.
* ``hist_in_sol`` and ``hist_in_sof`` must be high exactly on beat 0 of pixel 0, ``hist_in_sof``
  only in line 0.
* ``hist_in_eol`` must be high exactly on beat 7 of pixel 255. ``hist_in_eof`` may be high only
  there, and ends the frame after this line.

A beat that passes is accepted. The frame ends after line H - 1, the line that carries
``hist_in_eof``, or at a raster error.

Output
~~~~~~

Every bin leaves a fixed time after it entered. Beat k of pixel c of line r, accepted at edge
n = n0 + r x LP + 8c + k, leaves corrected at edge n + 2 x LP + 33, with the same markers, so the
receiver samples it at edge n + 2 x LP + 34. Output row r therefore appears during input line
r + 2, and the last two rows during the two line periods after the frame. All rows 0 to H - 1 of
a frame leave, each with all 256 pixels. The output markers are those of the accepted input beats,
so a frame ended by a raster error has no ``hist_out_eof``. At the shortest line period the last
two beats of a frame leave just after the block has become idle.

While ``hist_out_valid`` is low, ``hist_out_data`` and the output markers are zero. Neither stream
can be stalled.

Raster errors
~~~~~~~~~~~~~

The timer never follows an input that is off its schedule. During a frame, any of the following
is a raster error at the edge where it is seen:

* a beat missing at an expected edge (``hist_in_valid`` low);
* a beat between lines (``hist_in_valid`` high where none is expected), such as an early line
  start or an extra beat;
* a marker that differs from the rule above on a beat, including a start of frame inside a frame.

A start-of-frame beat with a wrong marker besides ``hist_in_sof`` starts a frame and is then a
raster error in line 0.

A raster error sets ``STATUS.RASTER_ERR`` and ends the frame. The rows that were complete (all
2,048 beats accepted) still leave on schedule: if the error is seen in line e at or before its
last beat, rows 0 to e - 1 leave; if it is seen after the last beat of line e, rows 0 to e leave.
Line e's beats after the error are not accepted, and its seeds recorded before the error are
still used for the windows of the last rows. Output pixels whose window reaches such a row use
exactly the seeds of the pixels whose eight beats were all accepted.

After the end of a frame, for two further line periods (the flush), the timer produces the last two
rows. The block becomes idle LP edges after the start of the second flush line, that is at edge n0 +
(H + 2) x LP for a frame of H complete rows. From the end of a frame until the block is idle, any
beat with ``hist_in_valid`` high is a raster error and is not accepted, so a start of frame that
arrives before the block is idle is refused and its frame is lost. The input is ignored until the
next start of frame that is accepted.

A beat that is not accepted sets ``STATUS.DROPPED``. This covers beats from the end of a frame until
the block is idle, beats after a raster error, and beats while idle that do not start a frame (for
example the rest of a frame whose start was lost during a core reset). A beat that is itself a
raster error is not accepted and also sets DROPPED, a start-of-frame beat with a wrong marker
included.

Seeds and correction
~~~~~~~~~~~~~~~~~~~~

The correction is defined in the design plan (Function): seed records, the six kernel classes,
the zone of a bin and the halo formula. A seed is valid only when the pixel's eight beats were
accepted and at least one bin is at or above ``SAT_THRESHOLD``. Rows -2 and -1, the rows of the
flush lines and columns -2, -1, 256 and 257 hold no valid seed. After a raster error in line e,
the seeds of line e recorded before the error stay valid (see Raster errors).

Registers
---------

The register file is on ``clk_axi``. Addresses are byte addresses; bits 1:0 are ignored. Fields
not listed read as zero and ignore writes. "Table" registers are held while a commit is in
progress (see Commit).

======  ==================  ======  ==========  ====================================================
offset  register            access  reset       fields
======  ==================  ======  ==========  ====================================================
0x000   ID                  RO      0x48464C53  block identifier
0x004   STATUS              mixed   0x200       see below
0x008   IRQ_ENABLE          RW      0           2:0 enables for STATUS bits 2:0
0x00C   COMMIT              RW      0           write 1 to bit 0 to request a commit; bit 0 reads
                                                as STATUS.COMMIT_PENDING
0x010   LINE_PERIOD         table   2400        11:0 line period in core cycles, at least 2,080
0x014   SAT_THRESHOLD       table   4095        11:0 saturation threshold
0x018   HALO_SHIFT          table   0           3:0 right shift of the halo sum
0x080   PILEUP[n]           table   0           8:0 amplitude for n saturated bins, n = 0 to 31,
        + 4n                                    at 0x080 + 4n
0x100   KERNEL_LO[z]        table   0           7:0 k00, 15:8 k01, 23:16 k02, 31:24 k11 of zone z,
        + 8z                                    z = 0 to 7
0x104   KERNEL_HI[z]        table   0           7:0 k12, 15:8 k22 of zone z
        + 8z
======  ==================  ======  ==========  ====================================================

STATUS:

===  ==============  ======  ======  ===========================================================
bit  name            access  domain  set by
===  ==============  ======  ======  ===========================================================
0    COMMIT_DONE     W1C     core    a commit copied the tables
1    RASTER_ERR      W1C     core    a raster error
2    DROPPED         W1C     core    a beat that was not accepted
8    COMMIT_PENDING  RO      AXI     a commit was requested and its handshake is not finished
9    DEFAULTS        RO      core    the core runs its reset tables: set by a core reset,
                                     cleared by a commit
10   BUSY            RO      core    a frame is in progress or flushing: set at edge n0 + 1,
                                     cleared at the idle edge
===  ==============  ======  ======  ===========================================================

``irq`` is high while (STATUS[2:0] & IRQ_ENABLE[2:0]) is not zero, one ``clk_axi`` edge later.

AXI4-Lite behaviour
-------------------

* One write and one read can be in progress at a time, each on its own channels.
* ``s_axi_awready`` and ``s_axi_wready`` are high while the slave can take an address or data
  beat. Each is taken at its own handshake edge and the ready then falls. At the first
  ``clk_axi`` edge at which both have been taken (the later handshake edge) plus one, the write
  is performed and ``s_axi_bvalid`` rises with its response. At the edge of the B handshake both
  readies rise again.
* ``s_axi_arready`` is high while idle. One ``clk_axi`` edge after the AR handshake,
  ``s_axi_rdata`` and ``s_axi_rresp`` are loaded with the register's value at that edge and
  ``s_axi_rvalid`` rises. At the edge of the R handshake ``s_axi_arready`` rises again.
* Write strobes are honoured byte by byte.
* A write that is performed at the same edge as a read is loaded returns the old value to the
  read. A read loaded at a later edge sees the write.
* Responses: OKAY; SLVERR for a write to a table register or to COMMIT while
  ``STATUS.COMMIT_PENDING`` is set, and for a write that would set ``LINE_PERIOD`` below 2,080
  (the register keeps its value); DECERR for an address outside the map, with read data zero.
  Writes to ID and to the read-only STATUS bits are ignored with OKAY. The SLVERR of a pending
  commit takes precedence over the other checks, and the ``LINE_PERIOD`` bound is checked on the
  value after the strobes are merged. A COMMIT write with bit 0 low, or with ``wstrb[0]`` low,
  does nothing and returns OKAY.

Commit
------

Software writes the tables and then writes 1 to COMMIT. This sets ``COMMIT_PENDING`` at the edge
the write is performed. From then on, table writes and further COMMIT writes are refused with
SLVERR until the handshake is finished.

At a start of frame that is accepted at edge n0 while the commit is pending (set at or before
edge n0), the core copies ``LINE_PERIOD``, ``SAT_THRESHOLD``, ``HALO_SHIFT``, the pile-up table and
the kernels at edge n0 + 1, all at once, and sets ``STATUS.COMMIT_DONE`` and clears
``STATUS.DEFAULTS`` at that edge. The frame that starts at edge n0 is the first to use the new
tables, from its first beat, and ``LINE_PERIOD`` sets its schedule from its line 1 on.
``COMMIT_PENDING`` falls within two ``clk_axi`` edges after the copy: a table or COMMIT write
performed at the first ``clk_axi`` edge after the copy is refused, one performed at the second or
later is accepted, and a read loaded at the second edge or later sees the bit low. A commit set
after edge n0 waits for the next accepted start of frame. A frame never mixes two settings.

A core reset acts at the first ``clk_core`` edge after ``rst_core_n`` falls. Whether the copy is
made, when ``COMMIT_PENDING`` falls and which tables the core runs depend only on that edge, never on
the phase of ``clk_axi``:

* At or before edge n0, the reset stops the start of frame: the beat is ignored, no copy is made,
  and the commit stays pending and is taken at the next accepted start of frame. A start-of-frame
  beat that comes inside a frame or in its flush is not a start of frame at any edge, with or
  without a reset, so it makes no copy (see Resets).
* At the copy edge n0 + 1 or later, the copy is made at n0 + 1 with ``STATUS.COMMIT_DONE`` set and
  ``STATUS.DEFAULTS`` cleared, and the handshake finishes as it would without the reset.
  ``COMMIT_PENDING`` falls within two ``clk_axi`` edges after the copy, or stays low if it has
  already fallen, also while the reset is held. The core runs its reset tables (below).

A reset that acts at edge a at or after the copy edge leaves the ``COMMIT_DONE`` that the copy set
until the status bits' reset edge, a + 2 or a + 3 (see Resets). A STATUS read loaded at a
``clk_axi`` edge from n0 + 2 up to that edge sees the bit, and ``irq``, where ``IRQ_ENABLE[0]`` is set, is high for
at least one ``clk_axi`` cycle.

Software therefore needs only STATUS after a core reset. While ``COMMIT_PENDING`` reads 1 the commit
is either waiting for its start of frame or finishing, and table and COMMIT writes are refused in
both cases. Once it reads 0, ``DEFAULTS`` reads 1 exactly when the core runs its reset tables, in a
read loaded after the status bits' reset edge (see Resets), and software then writes COMMIT again,
since the register file still holds its tables. We chose to let a commit that has been copied finish
rather than stay pending, because ``COMMIT_PENDING`` then never rises again after software has seen
it fall, and table writes are refused for the same time with or without a reset.

The tables of a frame are those copied at its own start of frame or earlier. After a core reset
they are the reset values of the registers above, with ``STATUS.DEFAULTS`` set, whatever the
register file holds, and software must commit again.

Status and interrupt
--------------------

Status bits 2:0 are sticky. An event seen at edge n sets its bit at edge n + 1: for
``RASTER_ERR`` and ``DROPPED`` the beat (or missing beat) is sampled at edge n, and for
``COMMIT_DONE`` the start of frame is accepted at edge n.

Writing 1 to a bit clears it. A clear written by a write performed at ``clk_axi`` edge w is applied
to the core bits at ``clk_core`` edge w + 1, in exactly that one cycle. An event that sets the same
bit at edge w + 1 wins, so the bit stays set. A read loaded at edge w or earlier sees the bit before
the clear, and a read loaded at the next ``clk_axi`` edge or later sees it after.

Resets
------

Each reset is asserted asynchronously and released synchronously through two flip-flops in its own
domain. It must be held low for at least two edges of its clock. The edges after the release below
count from the first rising edge of the domain's clock after the reset input rises, called edge 1.

The registers that the other domain reads take the reset synchronously, from two further
flip-flops without a clear, so that they all change at one edge of their own clock: the table
registers, ``COMMIT_PENDING`` and the pending status clear on the AXI side, and the STATUS bits
COMMIT_DONE, RASTER_ERR, DROPPED, DEFAULTS and BUSY on the core side. Call edge a the first rising
edge of the domain's clock after the reset input falls. These registers take their reset values at
edge a + 2, or at a + 3 when the fall comes so close before edge a that the first of the two
flip-flops samples it only at a + 1; below, this is their reset edge. They leave reset with the
rest of the domain, so that the edges after the release are the same for all registers.

A write of the register file, a start of frame with its copy, and the core's status events are
decided from registers that change only at clock edges. The registers that one write or one copy
changes therefore all take it at one edge, or none of them does, and no status bit takes a value
that neither the state before the fall nor the reset gives, whatever the time of a reset's fall and
whatever the order in which it reaches the registers that it clears. A fall that comes within a
flip-flop's setup time before an edge may count for that edge or for the next one; the registers
that one write or one copy changes then all take the same of the two outcomes below, and each status
bit takes at that edge either the event decided before the fall or none.

Core reset alone (``rst_core_n`` low):

* ``hist_out_valid`` falls at once; the pipeline and the raster timer are cleared, and the beats
  of a frame in progress are lost.
* The input is ignored while the reset lasts and until the next accepted start of frame. A start
  of frame sampled at edge 1 or 2 after the release is ignored; from edge 3 on it is accepted.
  Beats sampled while the core is in reset, edges 1 and 2 after the release included, set no
  status bit.
* The core's tables return to their reset values at once, but for its copy of ``LINE_PERIOD``,
  which does so at edge a (edge a + 1 for a fall within the setup time): the raster timer, its only
  reader, is cleared at once and held until the release. A commit that meets the reset is taken
  or finished as Commit states.
* At the status bits' reset edge ``STATUS.DEFAULTS`` is set and the other core status bits clear.
  From the fall to that edge no event sets a status bit, but for a start of frame accepted at the
  edge before the fall, edge a - 1: it sets ``BUSY`` at edge a and, with a commit pending, makes its
  copy there (see Commit). The bits keep their values but for that and the clears that software
  writes; ``BUSY`` is not cleared by the end of the frame that the reset stops.
* A beat presented for edge a is a start of frame only if it would be one without the reset: a
  start-of-frame beat inside a running frame or in its flush is never taken as a start of frame,
  whichever edge the fall counts for. A STATUS read loaded at a ``clk_axi`` edge after the reset edge returns the core bits'
  reset values; one loaded at the reset edge or before returns the values from before it.
* The register file keeps its values, except that ``COMMIT_PENDING`` falls when a copied commit
  finishes its handshake.

AXI reset alone (``rst_axi_n`` low):

* All readies and valids fall at once, and a transfer in progress is lost. ``IRQ_ENABLE`` clears
  and ``irq`` falls at once.
* The table registers and ``COMMIT_PENDING`` return to their reset values at their reset edge,
  ``clk_axi`` edge a + 2 or a + 3, and a pending commit is then cancelled: the core keeps the
  tables of its last commit. A copy made at a ``clk_core`` edge up to and including the reset edge
  takes the values from before the reset, all of them, and completes.
* A write whose address and data handshakes were both made before the fall is performed at the
  next ``clk_axi`` edge as usual, edge a at the latest, in every register that it writes; its
  response is lost, and ``IRQ_ENABLE``, held in reset, keeps its reset value. A status clear or
  COMMIT so performed is applied as usual. A request whose handshakes were not both made before
  the fall is lost. After edge a no register is written until the reset edge, and the reset itself
  clears no status bit.
* The readies rise at ``clk_axi`` edge 3 after the release, so a request presented from the first
  cycle after the release completes its handshake at edge 4.
* The core's status bits and the stream are not affected.

Where requests meet
-------------------

===============================================  ===========================================================
case                                             outcome
===============================================  ===========================================================
write and read of one register, same edge        the read returns the old value
status event and its clear, same core edge       the event wins; the bit stays set
status event one core edge before the clear      the bit is set, then cleared
COMMIT write and start of frame                  the commit applies to the frame if its write is performed at
                                                 or before the edge that accepts the start of frame
table or COMMIT write while COMMIT_PENDING       refused with SLVERR, nothing changes
table or COMMIT write after a copy               refused at the first ``clk_axi`` edge after the copy, accepted
                                                 from the second on
second start of frame during the flush           refused as a raster error, its frame is lost
start of frame at edge 1, 2 or 3 after a core    ignored at 1 and 2, accepted at 3; the ignored frame's later
reset                                            beats set DROPPED
AXI request in the first cycle after AXI reset   handshake at clk_axi edge 4 after the release
AXI reset up to the edge of a copy               the copy takes the values from before the reset if it is made
                                                 at or before the register file's reset edge (see Resets);
                                                 after that edge no copy is made
write with both handshakes before an AXI reset   performed at the next ``clk_axi`` edge in every register
                                                 that it writes, a status clear or COMMIT as usual; the
                                                 response is lost (see Resets)
write with a handshake missing at an AXI reset   lost; the AXI reset itself clears no core status bit
core reset acting at or before edge n0           the start of frame is ignored, no copy, the commit stays
                                                 pending (see Commit)
core reset acting at the edge of a start-of-     not a start of frame: no copy, no status bit, the commit
frame beat inside a frame or in its flush        stays pending (see Resets)
core reset across a running line                 no status bit set between the fall and the status bits'
                                                 reset edge, ``irq`` unchanged (see Resets)
core reset acting at the copy edge or later      the copy is made at n0 + 1 with its status, the handshake
                                                 finishes, reset tables (see Commit)
core and AXI reset during a commit               the commit is cancelled or finished, and in both cases the
                                                 core runs its reset tables with ``DEFAULTS`` set and the
                                                 register file holds its reset values
===============================================  ===========================================================

Test
----

``scan_en`` and ``test_mode`` must be low in functional mode. In shift mode both are high, and the
twelve chains shift at 25 MHz: chains 0 to 7 run through the slices (two each), 8 to 10 through the
top's core domain and 11 through its AXI domain.

Figures from the testbench
--------------------------

* ``latency_cycles``: for each checked bin, the edge at which the receiver samples it at the
  output minus the edge at which it was accepted, minus 2 x LP (34 by the rule above). Printed only
  when it is the same for every checked bin.
* ``cycles_per_pixel``: for each complete output line, the number of edges from its first beat to
  its last beat plus one, divided by 256.
