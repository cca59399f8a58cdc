=============================================
S14 to S18: whole sign-off of runs P44
=============================================

1 Runs
======

The whole sign-off of the layouts of run P44 was made from a separate
checkout whose build folder held the layouts that the flow built from
commit 593c716: the decoder of P44.1 (S14, S17 from commit a495455 and S18
from commit d7c828e, whose decoder benches are extended), the encoder of
P41.4, built again to the same DEF (S15), and the top of P44.4 (S16). The top's run was started
first. The partitions' runs beside it were stopped by a memory guard twelve
times, each within a few minutes of its start, while the top's run used
most of the machine's 47 GB, and they ran once the top's run was stopped.

=========  ========  =========  ==========  =======================
Level      Commit    Cores      Minutes     Peak of one process
=========  ========  =========  ==========  =======================
decoder    593c716   4          28          not measured
encoder    593c716   4          30.3        10.1 GB
top        593c716   8          stopped     not measured
decoder    a495455   8          15.9        8.9 GB
decoder    d7c828e   8          15.6        8.9 GB
=========  ========  =========  ==========  =======================

2 Top
=====

The top's run failed its static drop check, and it was stopped after 104
minutes, once that verdict was known, so that the partitions' runs could
use the machine. Every check it had finished but the drop passed::

  PASS  lvs          7 of 7 items passed, 1652 s
  PASS  grid         7 of 7 items passed, 2090 s
  PASS  power        3 of 3 items passed, 3478 s
  PASS  drc          3 of 3 items passed, 3710 s
  OPEN  ir           0 of 2 items passed, 5601 s
          fail drop/VDD: 2.9889 % (at most 2), 20.9 mV at clkbuf_8_15_0_clk_top_root (265.194, 461.43)
          fail drop/VSS: 3.988 % (at most 2), 27.9 mV at clkbuf_leaf_183_clk_top_root (431.136, 107.46)
  PASS  slack        42 of 42 items passed, 5891 s
  PASS  corners      11 of 11 items passed, 5891 s

The checks exceptions, clocks, constrained, sdc, routing, levels and goals
did not run, and no verdict line or figure was written. The timing reports
of the slack check give +2.8 ps of setup at SS and +0.1 ps of hold at FF
in the functional mode, and +10.5 ps of hold at FF in the shift mode.

Keeping the tree out of the channels moved its cells to the channels'
ends. Both worst points lie in the first rows past a pair channel's end,
inside the 2 um halo of the macros on either side, where the M5 straps are
cut as in the channel itself: x 265.2 um lies in the channel of x 262.6 to
274.6 um, whose macros end at y 460.9 um, and x 431.1 um in that of x 428.3
to 440.3 um, whose macros end at y 106.7 um. In every 25 um bin of the
voltage files above 1.5%, on either rail, the worst point lies within 1.6
um past an end of a pair channel. The bins around the two worst points and
the next four on VSS read as follows, and the drop maps of the run are
``doc/images/splicer_ir_vdd_s16.png`` and ``doc/images/splicer_ir_vss_s16.png``
(``scripts/ir_map.py``, worst point of each 5 um bin, red at 2%):

==================  ============  ============
Bin (x, y um)       VDD           VSS
==================  ============  ============
250, 450            2.99%         1.85%
250, 225            2.61%         1.90%
425, 450            2.18%         2.86%
425, 225            1.67%         2.73%
425, 325            1.59%         2.41%
425, 100            1.49%         3.99%
==================  ============  ============

3 Partitions
============

The encoder's run S15 passed, on the same DEF as its run S09: setup +1.8
ps at SS, hold +1.1 ps at FF, drop 0.86%, 85.4 mW, line and branch coverage
99.2% and 99.2%, and 28 of 30 mutants caught (93.3%).

The decoder's runs S14 and S17 failed the mutation check alone, with 25 of
30 mutants caught (83.3% against at least 85%) by the design's own bench::

  FAIL  mutants      1 of 2 items passed, 945 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
          note: survivor 2 (all): rtl/decoder/decoder_scan.sv:307: 'y_q < earlier_height[i]' stuck at 0, in the logic of u_scan.seen_distance_q

Survivors 0, 14, 16 and 30 are the changes that the coverage notes, section
7, discuss under the numbers 0, 14, 16 and 29. Survivor 2 lies in the new
logic of the lower-frame mend: an input that has wrapped past the output's
row always waits. S14 ran the bench of 593c716, which had no run with an
input ahead of the output across a frame wrap. Commit a495455 added a phase
to run hold in which input 0 is one and two rows ahead across the wrap, and
S17 ran it, but the sign-off applies the mutant to one input's comparator in
the netlist, and the phase used input 0 alone. Commit d7c828e runs the phase
for each input in turn. Every other check of S14 and S17 passed: setup +2.2
ps at SS, hold +1.6 ps at FF, drop 0.59%, 43.6 mW, and 15.9 minutes at 8
cores with a peak of 8.9 GB for S17.

Run S18, from commit d7c828e on the same layout, passed::

  PASS  mutants      2 of 2 items passed, 925 s
          note: all: 86.7% by the design's own bench alone, which is what binds at a release
  SIGNOFF PASS decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are those of S17, with line and branch coverage of 99.2% and
98.2% by the design's own bench, and 26 of 30 mutants caught.

4 Not done
==========

The top's checks exceptions, clocks, constrained, sdc, routing, levels and
goals were not run on P44.4, and the top's figures (power among them) were
not written. No whole run has been made of the top of P44.5. The levels
check of a top run needs the partitions' runs in the same build folder, and
these could not run beside the top's for its memory. The shift-mode
sessions of flat timing have not run on P44.4. ``make coverage``
and the project's own equivalence, scan shift and reset checks were not
run in this round outside the sign-off runs.
