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
level on the RTL and benches of commit 10d9509. All runs ended in
``BENCH PASS``.

=======  ====  ========================  =========================  ======
Level    Runs  Lines                     Branches                   Result
=======  ====  ========================  =========================  ======
encoder  11    834 of 837 (99.6%)        354 of 355 (99.7%)         pass
decoder  11    979 of 981 (99.8%)        434 of 441 (98.4%)         pass
splicer  12    495 of 495 (100.0%)       147 of 162 (90.7%)         pass
=======  ====  ========================  =========================  ======

The top bench gives 838 of 841 lines (99.6%) and 356 of 357 branches (99.7%)
of the encoder RTL, and 959 of 996 lines (96.3%) and 420 of 448 branches
(93.8%) of the decoder RTL, without exclusions.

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
decoder  decoder_scan, frame start               width 0 or above 64, height 0, height 256
decoder  decoder_scan, tolerance timer           timer saturating after 2\ :sup:`24` cycles
splicer  reg_block, FRAME, LOST_TIME,            a write with a byte strobe low, for 14 byte
         VBLANK_TIME, OUT_ENABLE, WIN_CTRL,      lanes of these registers
         WIN_X, WIN_Y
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

7. Not Covered
==============

Toggle and expression coverage are not taken, and netlists are not measured.
The decoder is not measured at eight lanes. The sign-off command's own
coverage check was not run for these figures, and its counting of lines and
branches may differ from the one above.
