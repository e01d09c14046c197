Surviving mutants (release 1.2)
===============================

The sign-off's mutation check flips, sticks or unresets one bit of the RTL at a time and counts a
mutant as caught when a bench run fails or hangs. Its bars are 26 of 30 mutants over all modules
and 14 of 20 in control logic. The RTL of release 1.1 left 8 survivors in the strip's draw, with
the first set exactly at its bar. For this release we repeated every survivor's run, tried a test
for each from the interface specification, and proved from reset, inside the real top, that a
survivor changes no output where no test could catch it.

Draws
-----

The default draw ran in the recorded sign-off of commit 4e81acd, and draws 2 and 3 ran with
``signoff run signoff/LEVEL.toml --only mutants --seed N`` on the same commit. The draw follows
the RTL's text, which is locked, so the same draws were run again with the bench of release 1.1
(commit c0d220f) for comparison. Caught mutants over all modules and in control logic:

=========  ====  ================  ================  ============================
level      draw  bench 1.1         bench 1.2         survivors with bench 1.2
=========  ====  ================  ================  ============================
bin_slice  1     26 / 30, 16 / 20  26 / 30, 16 / 20  4, 9, 23, 25; 91, 92, 94, 99
bin_slice  2     29 / 30, 16 / 20  29 / 30, 16 / 20  24; 93, 95, 101, 103
bin_slice  3     26 / 30, 19 / 20  26 / 30, 19 / 20  10, 17, 26, 27; 105
hawkfish   1     30 / 30, 20 / 20  30 / 30, 20 / 20  none
hawkfish   2     28 / 30, 16 / 20  28 / 30, 16 / 20  13, 23; 93, 97, 100, 111
hawkfish   3     30 / 30, 17 / 20  30 / 30, 18 / 20  92, 94
=========  ====  ================  ================  ============================

Mutants that the sign-off set aside (a RAM's pins while idle) or proved equivalent are counted as
caught. Both bars are met in every draw at both levels. The target of at most two survivors in
each set of the default draw is met at the top (none) and missed in the strip (four and four):
the proofs below show that six of the eight change no output of the top, so no bench can catch
them, and the other two (23 and 25, the window's valid bit) are proved only in part.

Bench changes
-------------

* ``beats``: a missing beat at each beat position of a pixel, including the beat of an SRAM write.
* Core resets on the last output beat of a frame, in the configuration words after a commit, and
  late in a frame of seeds whose records the next frame starts over (in the ``resets`` run).
* The ``registers`` run writes every register again from the top of the map down and reads all of
  them back after the last write. It catches draw 3's top mutant 100 (a kernel byte enable stuck at
  1, which wrote a zone coefficient along with ``PILEUP[7]``).

The strip's draws are the same with both benches: none of the strip's survivors is caught by a
run added here, which agrees with the proofs.

Proofs from reset
-----------------

``make survivor-proofs`` (scripts/prove_survivors.sh, harnesses in tests/cases/survivors/) builds
the real top in functional mode (``scan_en`` and ``test_mode`` low) beside a mutated copy of one
register or enable, with every input of the top free, both resets asserted in the first cycle, and
``clk_axi`` at half the core clock. Each proof asserts that the copy agrees with the real register
in every cycle in which anything reads it, so the mutated strip loads every register that is read
exactly as the original. The SRAMs are cut out, so their read data are free. Each harness has a
fault case (the copy loading one cycle late, or a wider fault) that must fail, and each did. The
sign-off's own proof of a strip mutant takes the strip alone with free inputs, where these mutants
do differ: in the default draw it found a difference for 4, 25, 91, 92, 94 and 99, and stopped at
its frame limit for 9 and 23.

==========================================  ==============================  =========  ==================
proofs                                      mutants (level, draw: number)   engine     fault case
==========================================  ==============================  =========  ==================
beats_first_stuck_1, beats_intact_stuck_1,  strip 1: 4, 99; 2: 93, 101      pdr        beats_fault
beats_first_inverted, beats_all_stuck_1
slot_4_always, slot_6_always                strip 2: 95; 3: 10              pdr        slot_fault
eof_reset_lost, cfg_valid_reset_lost        strip 1: 91, 94                 pdr        cfg_valid_fault
active_reset_lost, shift_reset_lost         strip 1: 9; 2: 24               induction  active_fault
kernel_every_cycle, kernel_not_at_start,    strip 2: 103; 3: 27, 105        induction  kernel_fault
kernel_not_sof_beats
pair_every_cycle                            strip 3: 26                     induction  pair_fault
stage_c_lane_0 to stage_c_lane_15           strip 1: 92                     induction  stage_c_fault
lane_zone_bit0                              top 2: 23                       pdr        lane_zone_fault
input_eol_reset_lost                        top 2: 97                       pdr        input_eol_fault
commit_again                                top 2: 111                      pdr        commit_fault
shift_every_word                            top 3: 94                       pdr        shift_fault
stage_c_open, result_beat_7                 top 2: 93; 3: 92                pdr        lane_loads_fault
seed_words                                  part of strip 1: 23, 25; 3: 17  pdr        seed_words_fault
line_period_bound, ctl_start                lemmas of the others            pdr        line_period_fault,
                                                                                       ctl_start_fault
==========================================  ==============================  =========  ==================

"pdr" is property-directed reachability and "induction" k-induction to depth 4 on lemmas that each
proof asserts and proves with its goal (the lemmas tie the configuration bus and each slice's delay
line to the raster timer). The induction proofs cut the configuration bus data or the lanes'
multipliers as well, which only adds behaviour. Their fault cases leave the lemmas out and run
property-directed reachability, so that each fails on its read check with a counterexample, of
about 4,200 cycles; ``active_fault`` first failed only in an induction step, which is no
counterexample, and was changed to do the same. Lane stage C with ``lane_enable[2]`` stuck at 1
did not converge as one proof of all 16 lanes in 13 minutes, so it is proved lane by lane.

Each harness writes the mutant again by hand beside the real register, from the line in
mutants.csv. The proofs do not read the sign-off's mutated RTL, so a harness that modelled a
mutant wrongly would prove the wrong change. The proofs hold in functional mode only.

The whole script runs on one core. In the release run of commit 654a153 all 54 proofs and fault
cases ended as expected in 29 minutes (runs/release_1_2.rst).

Survivors one by one
--------------------

Numbers are those of each draw's mutants/mutants.csv, and draw 1 is the default. Every survivor
was run again through all eight bench runs, with the mutated bench of its draw, and passed each
(144 runs for the strip's 18 and 64 for the top's 8).

=====  ====  ======  ========================================================  =============================
level  draw  mutant  change (file and line)                                    outcome
=====  ====  ======  ========================================================  =============================
strip  1     4       ``beat == 3'd0`` stuck at 1 in ``beats_intact``           proved, beats_first_stuck_1
                     (bs_hist_buffer.sv:67)
strip  1     9       ``u_kernel.active_words`` never reset (bs_kernel.sv:81)   proved, active_reset_lost
strip  1     23      ``u_window.seed_valid[7]`` stuck at 1 (bs_window.sv:24)   stays, part proved (below)
strip  1     25      lane 0 ``record[15]`` stuck at 1 in ``match``, row 4,     stays, part proved (below)
                     column 0 (bs_lane.sv:48)
strip  1     91      ``out_eof`` never reset (bin_slice.sv:271)                proved, eof_reset_lost
strip  1     92      ``lane_enable[2]`` stuck at 1 (bin_slice.sv:204)          proved, stage_c_lane_0 to 15
strip  1     94      ``cfg_valid_q`` never reset (bin_slice.sv:80)             proved, cfg_valid_reset_lost
strip  1     99      ``beats_intact`` stuck at 1 in its own OR                 proved, beats_intact_stuck_1
                     (bs_hist_buffer.sv:67)
strip  2     24      ``u_kernel.halo_shift`` never reset (bs_kernel.sv:81)     proved, shift_reset_lost
strip  2     93      ``beat == 3'd0`` inverted in ``beats_intact``             proved, beats_first_inverted
strip  2     95      ``beat_valid`` stuck at 1 in slot 4's gate enable         proved, slot_4_always
                     (bs_hist_buffer.sv:50)
strip  2     101     ``beats_intact``'s whole next value stuck at 1            proved, beats_all_stuck_1
strip  2     103     ``u_kernel.frame_start`` stuck at 1 (bin_slice.sv:148)    proved, kernel_every_cycle
strip  3     10      ``beat_valid`` stuck at 1 in slot 6's gate enable         proved, slot_6_always
strip  3     17      lane 0 ``record[15]`` stuck at 1 in ``match``, row 4,     stays, part proved (below)
                     column 1 (bs_lane.sv:48)
strip  3     26      test enable of the bin pair clock gate inverted           proved, pair_every_cycle
                     (hf_clock_gate.sv:9), so the gate is always open
strip  3     27      ``u_kernel.frame_start`` inverted (bin_slice.sv:148)      proved, kernel_not_at_start
strip  3     105     the start-of-frame marker term inverted in                proved, kernel_not_sof_beats
                     ``frame_start`` (bin_slice.sv:148)
top    2     13      seed SRAM 2's ``A_CLK`` inverted (hf_sram_512x16.sv:12)   stays, a reading (below)
top    2     23      ``lane_cycle[0]`` inverted in the zone select             proved, lane_zone_bit0
                     (bin_slice.sv:214)
top    2     93      slice 1 ``ctl_valid_delay[23]`` stuck at 1 in             proved, stage_c_open
                     ``lane_enable`` (bin_slice.sv:204)
top    2     97      ``u_input.beat_eol`` never reset (hf_input.sv:49)         proved, input_eol_reset_lost
top    2     100     reset of ``u_config.commit_ack`` lost (hf_config.sv:88)   stays, the specification does
                                                                               not fix the case (below)
top    2     111     ``!commit_ack`` stuck at 1 in the copy (hf_config.sv:48)  proved, commit_again
top    3     92      ``result_beat != 3'd7`` stuck at 1 in the result gate     proved, result_beat_7
                     (bin_slice.sv:248)
top    3     94      slice 3 ``cfg_addr == SHIFT_ADDRESS`` stuck at 1          proved, shift_every_word
                     (bs_kernel.sv:56)
=====  ====  ======  ========================================================  =============================

Strip, draws 1 and 3, mutants 23, 25 and 17 (a record of the 5 x 5 window taken as valid). Each
can change an output only where a record whose valid bit is 0 carries a nonzero amplitude whose
bin matches the lane's. The seed detector writes every record either valid or all zero, also for
pixels without a seed, and ``seed_words`` proves, from reset and with any SRAM contents at
power-up, that every word the seed line buffer reads from its SRAMs is all zero or valid. Rows
above the frame and the two columns past a row's end are masked to zero. The one place where an
invalid record keeps nonzero fields is the window itself, since a reset clears its valid bits
and keeps its fields. By our reading, the lanes first load in line slot 2 of a frame, when the
window has long been refilled with the frame's own records, so such fields never reach a lane.
We have two pieces of evidence and no proof of this part:

* A monitor on every slice's window at each lane load, over all bench runs from start states of
  zeros, ones and random values, saw no invalid record with nonzero fields in use, against
  hundreds of cycles with such records while the lanes were idle.
* A run with core resets at seven points in frames full of seeds, each followed by a start of
  frame at the first edge that accepts it, and a raster error in a seeded line followed at once by
  a new frame, passed on all three mutants. It caught nothing, so it was not added to the bench.

Two proofs of the window part did not end in 24 to 30 minutes and were stopped. The three
mutants stay as survivors.

Top, draw 2, mutant 13 (seed SRAM clock inverted). Every SRAM input comes from a register on the
rising edge, so the SRAM samples the same values at the falling edge. Its read data arrive half a
cycle early and hold until they are captured, because the same SRAM is never accessed in the next
cycle. The one difference is a write made just before a core reset that falls late in a cycle, and
the row is written again by the next frame before it is read. A simulation of that case (a core
reset 6 ns after an edge during a write to SRAM 2) left the mutant's word at 0x94f8 against the
original's 0x0000, and the next frame's output was the same. This is a reading with one simulated
case, not a proof, and the proofs cannot show it because they cut the SRAMs out.

Top, draw 2, mutant 100 (``commit_ack`` keeps its value through a core reset). The interface
specification says that ``COMMIT_PENDING`` falls within two ``clk_axi`` edges after the copy
(Commit), and that after a core reset a pending commit stays pending and is taken at the next
accepted start of frame (Resets). It gives no outcome for a core reset inside those two edges,
and "Where requests meet" has no row for it. A simulation of a commit, its start of frame, a core
reset in the next cycle and another start of frame gave:

==================================  ===========================  ==============================
design, copy edge                   STATUS after the reset       STATUS after the next frame
==================================  ===========================  ==============================
RTL, copy on a ``clk_axi`` edge     0x300 (commit pending)       0x403 (commit taken again)
RTL, copy one core edge later       0x200                        0x602 (commit dropped)
mutant 100, either phase            0x200                        0x602
==================================  ===========================  ==============================

Both outcomes leave STATUS true to the tables in use (``DEFAULTS`` set while the reset tables are
in use), but which one occurs depends on the phase of ``clk_axi``. Whichever rule the
specification takes, the RTL meets it in one phase only. No test was written, since the
specification does not fix the outcome. The case is open: deciding it is a change of the
specification, and a fix of the RTL would be a functional ECO.

Open
----

* The target of at most two survivors in each set of the default draw is missed in the strip,
  with four and four. Six of the eight (4, 9, 91, 92, 94, 99) are proved to change no output,
  and the other two (23 and 25, the window's valid bit) only in part. No bench run can catch the
  proved ones, and the RTL is locked, so the target cannot be met in this release.
* Mutants 23, 25 and 17: the window part of the argument is a reading with simulation evidence.
* Top mutant 13: a reading with one simulated case.
* Top mutant 100: the specification gave no outcome for a core reset within two ``clk_axi``
  edges after a copy, and the RTL's outcome depends on the phase of ``clk_axi``. Release 1.3
  decides the case in the specification and makes this mutant's change as functional ECO 1
  (runs/eco1.rst); the frozen top keeps the old behaviour.
* The harnesses model each mutant by hand, and the proofs hold in functional mode only.
