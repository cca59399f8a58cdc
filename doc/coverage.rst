======================================
Frame-Store Splicer Code Coverage
======================================

1. Measurement
==============

Code coverage is taken from the bench runs of each level, as the level's
design file lists them. ``scripts/coverage.py`` builds the level's bench with
Verilator's line coverage, runs every listed run from the repository root
with ``+period_ns=0.7143``, merges the runs' coverage files with
``verilator_coverage`` and writes an annotated copy of the sources. Coverage
points are placed only in the design RTL. The benches and the macro and kit
cell models carry none.

Every coverage point is either a statement block or one arm of a branch: the
true or false arm of an ``if``, either arm of a ``?:``, or one ``case`` item.
The figures are defined in the following table.

==========  ==============================================================
Figure      Counted as
==========  ==============================================================
lines       source lines holding a statement, hit when any point holding
            the line was reached in some run
branches    branch arms, hit when the arm was taken in some run
==========  ==============================================================

The instances of a module are added up, so a module counts once however often
it is placed. Both figures must reach 90% on the RTL judged at a level. The
decoder is measured at its built size of four lanes.

2. Levels
=========

Each level is judged on its own RTL with its own bench. The top's bench also
runs the RTL of both partitions, which is measured and shown there but judged
only with the partition's own bench. The levels are given in the following
table.

=======  ====================  ======================  ================  =======================
Level    Design file           Judged RTL              Also measured     Exclusions
=======  ====================  ======================  ================  =======================
encoder  designs/encoder.json  rtl/encoder rtl/common                    tb/coverage/encoder.txt
decoder  designs/decoder.json  rtl/decoder rtl/common                    tb/coverage/decoder.txt
splicer  design.json           rtl/top rtl/common      encoder, decoder  tb/coverage/splicer.txt
=======  ====================  ======================  ================  =======================

Only the modules of ``rtl/common`` that a level instantiates hold points at
that level. The SRAM wrappers and the package have no procedures or branches,
so they hold none at any level.

3. Exclusions
=============

A point that no input can reach is left out through the level's exclusion
list. Each line of a list names the file, the point kind as
``uncovered.txt`` shows it, a piece of the text on the point's line and the
reason. The check fails when an exclusion matches no point, and when a
point that it matches was reached in any run, because the reason is then
wrong. The exclusions in force are summarized in the following table.

=======  ======  ===============================================================
Level    Points  Reason
=======  ======  ===============================================================
encoder  2       DC code clamps. Level-shifted samples give coefficients of at
                 most 4050 in magnitude, so half of one always fits 12 bits.
decoder  7       Arms for one round per lane and for a lane with a single
                 substream, which exist only at other DEC_LANES values.
splicer  1       Scan bypass of the reset synchronizer, taken only with
                 ``test_mode`` at 1.
=======  ======  ===============================================================

Note that the top bench's random start run reaches the encoder's clamp arms,
because the coefficient store then holds random power-up contents. The
encoder list is therefore applied at the encoder level only, and the top
shows the partitions' figures without their exclusions.

4. Results
==========

The figures of the following table were taken from every bench run of each
level on the RTL and benches of commit 697bb68 (``make coverage``), whose
RTL runs P43.1 and P43.2 were laid out from. All runs ended in ``BENCH
PASS``.

=======  ====  ========================  =========================  ======
Level    Runs  Lines                     Branches                   Result
=======  ====  ========================  =========================  ======
encoder  12    834 of 837 (99.6%)        356 of 357 (99.7%)         pass
decoder  12    1,036 of 1,040 (99.6%)    475 of 481 (98.8%)         pass
splicer  12    496 of 496 (100.0%)       161 of 162 (99.4%)         pass
=======  ====  ========================  =========================  ======

The top bench gives 838 of 841 lines (99.6%) and 358 of 359 branches (99.7%)
of the encoder RTL, and 1,028 of 1,067 lines (96.3%) and 467 of 494
branches (94.5%) of the decoder RTL, without exclusions. Sign-off's coverage
check reads 99.2% of lines and 99.2% of branches of the encoder (run S09),
and 99.6% and 98.8% of the decoder (run S12), by the design's own bench.

The arms that are reachable but not reached are listed in the following
table. They are left open rather than excluded.

=======  ======================================  ===============================================
Level    Where                                   Arm not taken
=======  ======================================  ===============================================
encoder  encoder_ingress, drop state             a beat with sof while the rest of a filled slice
                                                 is being discarded
decoder  decoder_fetch, overrun cancel           a later slot of the overrun row that is already
                                                 ready when the row is cancelled
decoder  decoder_monitor                         overrun count saturating at 65,535
decoder  decoder_scan, frame start               width 0 or above 64, height 0
decoder  decoder_scan, tolerance timer           timer saturating after 2\ :sup:`24` cycles
splicer  input_progress, lost timer              timer saturating after 2\ :sup:`25` cycles
=======  ======================================  ===============================================

5. Use
======

The make targets are given in the following table. Each level takes about
half a minute (encoder), two and a half minutes (decoder) and one and a half
minutes (splicer) at three cores, which ``COVERAGE_JOBS`` sets.

==================  ==============================================================
Target              Result
==================  ==============================================================
coverage-encoder    figures of the encoder, fails below 90% or on a fault
coverage-decoder    figures of the decoder
coverage-splicer    figures of the top and the partitions' RTL under the top bench
coverage            all three levels, failing if any fails
coverage-bad        passes only when the check fails on each case in
                    ``tests/cases/coverage_low``
==================  ==============================================================

Each level writes ``build/coverage/LEVEL/``, which holds ``coverage.txt``
(the runs and a table by module), ``uncovered.txt`` (every point not reached,
with its source line), ``merged.dat`` and ``annotated/``. The decoder bench
is compiled without optimization, because its stimulus turns into one
function of about a million lines, which takes over 15 minutes to compile
with it.

6. Failures
===========

Besides a figure below 90%, the check fails when the bench does not build
within 15 minutes, when a run does not end in ``BENCH PASS`` or runs past 5
minutes, when a run writes no coverage file, when a coverage file cannot be
read, holds a line that is not understood or has a zero count at every point,
when the judged RTL holds no point, and on an exclusion fault. The failures
shown by ``make coverage-bad`` are listed in the following table.

==================  =====================================================
Case                Failure
==================  =====================================================
design.json         lines at 83.3% and branches at 85.7%
stale.txt           an exclusion matching nothing and one matching an arm
                    that was taken
truncated.dat       a line not understood
zero.dat            a zero count at every point
missing.dat         a file that cannot be read
==================  =====================================================

7. Mutants
==========

The sign-off mutant check of each level draws 30 mutants over all modules and
20 more in control logic, and runs every bench run of the level on each. The
draw is fixed for a design, so every run of the check meets the same
mutants, numbered as in its ``mutants.csv``. The results before and after the
bench changes of this section are given in the following table. Each comes
from ``signoff run signoff/LEVEL.toml --only mutants -j 4`` on the frozen
RTL, and the bars are 26 of 30 and 14 of 20. The top's figures before are
those of the last run of its check ahead of these changes. The figures after
for the decoder and the top are those of the sign-off mutants run of this
change, which also ran the lock, design and bench checks. The encoder's were
not taken again, because its RTL and bench did not change.

=======  ==============  ==============  ==================  ==================
Level    All, before     All, after      Control, before     Control, after
=======  ==============  ==============  ==================  ==================
encoder  28 of 30        28 of 30        20 of 20            20 of 20
decoder  27 of 30        27 of 30        17 of 20            20 of 20
splicer  26 of 30        28 of 30        18 of 20            20 of 20
=======  ==============  ==============  ==================  ==================

The decoder's RTL changed after these runs, at commit 2acd03a, which keeps
the decoder's pace with fully dense substreams, and a changed RTL draws its
mutants anew. The sign-off function run of that commit (``signoff run
signoff/decoder.toml --only function -j 4``) caught 26 of 30 and 20 of 20 in
the decoder, proved mutant 22 equivalent and left mutants 0, 14, 16 and 29.
The decoder mutants named below carry the numbers of that draw. Mutants 0,
14, 91, 94 and 101 are the same changes as before, and mutant 16 was
mutant 15.

The mends of commits 07b4be2, 6574c3e, 4b4adb1 and 530004c changed both
partitions' RTL again, so both drew anew. The whole sign-off runs of run
S09 caught 28 of 30 and 20 of 20 in the encoder, with mutants 13 and 26
left, and 26 of 30 and 20 of 20 in the decoder, with mutants 0, 14, 16 and
29 left. These are the same changes as the survivors of the same numbers
below. Before commit 7f289a4 the encoder's control mutant 109, which reads
bit 1 of an input's count of cut slices as 0 when it is decremented,
survived. The encoder bench's run sof_twice now sends three sof beats in a
row, which brings the count from 2 to 1 before the next cut, and checks the
round-robin order after cuts, and catches it.

The directed runs of the following table reach cases that none of the twelve
runs of a level's bench reaches. Sign-off allows twelve runs in a design's
bench, so they are listed as a second bench of the same files in the level's
configuration. Sign-off does not count a second bench at a release, where
the top's figures are those of its own bench alone, 27 of 30 and 20 of 20
(run S13).

=======  ================  =====================================================
Level    Run               Case
=======  ================  =====================================================
decoder  feed_ends         substream 7 on a half boundary, substream 6 starting
                           4 bits before the end of a half, slots dense at both
                           ends and written back to back, every slice timed
decoder  lower_frame       FRAME from H = 8 to H = 4 in an open output frame,
                           with last tags cleared and set, and a late row 3
decoder  higher_frame      FRAME from H = 135 to 270, 135 and 200 to 256, and
                           4 to 256 in an open output frame, and the frames
                           after it
decoder  lower_frame_open  FRAME from H = 130 to 5 and then 256, 270 to 90, 130
                           to 3, and 200 to 130 and then 256 in an open output
                           frame with input 0 in step, and the frames after it
splicer  tag_step          H = 255, output 1 showing input 1 in rows 0 and 2
                           and input 0 alone in row 1
splicer  placements        each output alone through a core reset, every slice
                           start compared with that of output 0
splicer  lost_edge         row 5 of output 3 started in the cycle after a lost
                           flag of input 0 that lasts one cycle, found by
                           halving the release of vout_ready over 11 tries
splicer  lower_frame       FRAME from H = 8 to H = 4 while output 0 has a frame
                           open
splicer  higher_frame      FRAME from H = 135 to H = 256 at W = 1 while output
                           0 has a frame open, and the two frames after it
=======  ================  =====================================================

The mutants that the benches now catch are listed in the following table,
with the run that catches each.

=======  ======  ==============================================  ==============================================
Level    Mutant  Change                                          Caught by
=======  ======  ==============================================  ==============================================
decoder  91      feed of substream 5 never drops the rest of a   scales, a crafted slot with 500 unused bits
                 substream that has ended                        after every other substream
decoder  94      feed of substream 6 ignores scale 31 and reads  scales, a crafted slot of scale 31 with bits
                 from its start in the descriptor                set after its DC codes
decoder  101     cancel bit of the staging slot at the           retry_overrun, a slot cancelled by an overrun
                 allocation pointer cleared in every cycle       in its row and held until it is the oldest
splicer  1       cost lane 2 misreads bit 4 of the product by    single, a row whose last slice takes scale 2
                 11, which only scale 2 uses
splicer  93      feed of substream 4 in decoder 0 stays on a     backpressure, a held row at W = 8 whose slice
                 grey staging slot                               5 overruns in staging
splicer  25      staging arbiter of decoder 1 grants feed k - 4  placements, output 1 starts its first slice 64
                 in place of feed k at one step of its search    cycles later than output 0
splicer  103     last tag of input 1 in decoder 1 stays in rows  tag_step, row 2 of input 1 reads as a row of
                 that take nothing from it                       the frame before, and output 1 stops
splicer  20      decoder 3 does not set the valid bit of input   lost_edge, row 6 waits for input 0 where the
                 0's last tag at a row start that finds input 0  design counts it overwritten again
                 overwritten
=======  ======  ==============================================  ==============================================

Mutant 20 of the top is caught only on a copy of the RTL with the mutant
applied by hand, where run lost_edge counts 2 overruns at the latest
release whose row 5 finds input 0 overwritten and the design counts 3. The
sign-off mutants check has not been run with lost_edge, so the figures of
the top above do not include it. The fault case ``last_tag_after_lost`` of
the top bench applies the same change to input 0 of all four decoders.

7.1 Equivalent mutants
----------------------

Four survivors change no output for any input that the design can receive.
The argument for each follows.

Encoder mutant 13 holds bit 0 of the coder's ``code_region`` at 1. The
region only selects which of the four 16-word areas of the packer's slot
buffer holds a slice, and with the mutant the slices use areas 1 and 3 in
turn. Adjacent slices still use different areas, so the packer's check for
words still waiting on the area being read gives the same result in every
cycle. An area is now written again by the slice two later, whose first word
follows the first column of the earlier slice by more than 384 cycles, since
the transform gives one column per cycle and 192 per slice. The write port
has read every word of the earlier slice long before that, because it starts
once that slice's last column and tails are in, and each of its reads waits
only for full words of the next slice, fewer than 25 in a slice. The same
words therefore leave in the same cycles.

Encoder mutant 26 takes ``valid`` as 1 in ``last_now = valid & last`` of
packer lane 5. The coder lane registers ``last`` as ``code_valid &
code_last`` and ``valid`` as ``code_valid``, and only ``valid`` has a reset,
so ``last`` is 1 without ``valid`` only in the first cycle of the encoder's
internal reset. ``last_now`` reaches only ``fill``, ``clear``,
``flush_pending``, ``body_valid`` and ``tail_event``, and each of them takes
its reset value at the next edge, because the reset lasts at least 16
cycles.

Decoder mutant 16 holds bit 1 of ``step_zeros`` at 1 after one of the first
three steps of its search in lane 1. The search gives the highest set bit of
the code of the remaining positions, so the value changes only where that
code is 3 or less, that is where at most two positions of the substream are
left. It is read only to end a substream on a run code of two or more
leading zeros, and a substream coded as the Specification, section 4.4 has
it, holds no run of three or more there. Its next code is ``1``, ``010`` or
``011``, which the lane decodes by the short-run path without that value.
Every slot that the decoder parses was written by the encoder in that code,
because a slot whose tags do not match is shown mid-grey.

Decoder mutant 29 keeps lane 1 from padding when its count is exactly 64.
Once the last chunk of a substream is in, the pad adds 32 zero bits to the
count, and a parse step needs 32 bits and takes at most 32. Without the pad
at 64 the count after the step is still 32 or more, and the pad follows at
the next step. Every parse step of the lane therefore comes in the same
cycle as before and reads the same bits, since the bits below the count are
zero either way.

7.2 Open mutants
----------------

The survivors of the following table are neither caught nor shown
equivalent. For each, a copy of the RTL with the mutant applied by hand was
run against the bench, and for those of the top every top run was compared
with the design's at its row completions and at the first beat of every
output slice.

=======  ======  ==============================================================================
Level    Mutant  Change and reason
=======  ======  ==============================================================================
decoder  0       Feed 6 takes the chunk after the one that holds the last bit of substream 6
                 as its last chunk when start[7] is a multiple of 32, and reads one more
                 128-bit half when it is a multiple of 128. The extra chunk holds bits after
                 the end of the substream, which the lane never parses, so the data is the
                 same. The lane pads zeros only once the extra chunk is in, so it would lose
                 a step only if that chunk came after fewer than 32 bits of the substream
                 were left. The feed requests it two halves ahead, long before that. Every
                 slot of input 0 in set dense has start[7] at 2,688, a multiple of 128, and
                 the run feed_ends reaches the case in all of its 8 slots. With the mutant
                 applied by hand, the decoder bench tests dense_slots and encoded_dense,
                 the run feed_ends and every listed run passed at commit 2acd03a with every
                 slice 384 cycles after the one before. No input was found that delays the
                 extra chunk, and this argument is not a proof.
decoder  14      A mid-grey slice waits to be accepted while all four staging slots are in
                 use. A slot is released one or two cycles after the egress sends the last
                 beat of its slice into the output register, because by then the generator
                 and every feed have moved on. The scan issues its next slice three or
                 more cycles after vout takes that beat. At most four issued slices are
                 unsent, the waiting mid-grey slice among them, so at most three slots are
                 in use when it is offered, and no input leads to the wait. A copy of the
                 RTL that reports the case met it in none of the twelve runs, and no run
                 was written for it.
splicer  29      The packer's round robin puts lanes 4 to 7 ahead of lanes 0 to 3. A lane
                 needs at least ten cycles for a word at 26 bits a cycle, so every other
                 lane is granted at most once while a word waits, and each word is still
                 written within eight cycles. Words arrive as before, one is written in
                 every cycle in which any waits, and the lanes take one column of the
                 transform at a time, so a slice's words are all written before any lane
                 fills a word of the next slice. The cycles of the writes, of the write
                 port's reads and of the slice ready flag are therefore the same, and only
                 the order of the slot buffer writes changes. This argument is not a proof.
                 The copy with the mutant matched the design in every top run.
=======  ======  ==============================================================================

8. Not Covered
==============

Toggle and expression coverage are not taken, and netlists are not measured.
The decoder is not measured at eight lanes. The sign-off command's own
coverage check was not run for these figures, and its counting of lines and
branches may differ from the one above.
