==============================================
S07: whole sign-off of the layouts of run P37.6
==============================================

1 Run
=====

The three levels' whole sign-off runs were made one after the other in one
build folder, which held the layouts of run P37.6 as the flow builds them:
the partitions equal byte for byte to those of release R1 and the top of
P37.6. Each run was made from a separate checkout of the commit named in
the following table, so that no file changed under it. The partitions ran
on all 15 cores, the top on 8 cores and with ``--record``, so that its
figures went to ``runs/signoff.csv`` in place of R1's.

=========  ========  =========  ==========  =======================
Level      Commit    Cores      Minutes     Peak of one process
=========  ========  =========  ==========  =======================
encoder    cd91c87   15         22.5        9.8 GB
decoder    3b33567   15         15.9        9.1 GB
top        dd6d1bf   8          157.6       40.3 GB
=========  ========  =========  ==========  =======================

The peak is the largest resident size of any one process of the run, as
``/usr/bin/time`` gives it; for each run that was sign-off's own main
process. The commits between cd91c87 and dd6d1bf change the top's flow,
settings, supply sources and pending list only, none of which the
partitions' runs read. The checkout was moved from cd91c87 to b084c7d
while the encoder's run went on; those two commits differ in the top's
shift stage script and tree settings only.

2 Verdicts
==========

The last lines of the three runs were the following::

  SIGNOFF PASS encoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS splicer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a checkout outside the project's own
folder, which has no locked limits beside it.

The record check is not applicable because the run wrote its figures, with
``--record``, in place of those of release R1. The top's main figures are
given in the following table, against R1's whole run.

===============================  =================  =================
Figure                           R1                 S07
===============================  =================  =================
setup, worst, SS                 -7.2 ps            +33.8 ps
worst setup path                 vin1_data[77]      vout0_ready to
                                 into the encoder   u_decoder0
hold, worst, FF                  +0.7 ps            +1.5 ps (func),
                                                    +6.4 ps (shift)
slew, worst, SS                  0.452 ns           0.157 ns
ports without a buffer           4                  0
drop, VDD / VSS                  2.15% / 1.44%      1.48% / 1.66%
die area                         408,261 um2        408,748 um2
cell area                        16,364 um2         17,060 um2
power, workload at TT            567.2 mW           570.5 mW
drc markers judged               0                  0
===============================  =================  =================

The cell area grew by 4%, mostly with the 858 port buffers, the repeaters
on long wires and the shift stage's hold buffers.

3 Memory of the top's run
=========================

The machine has 48 GB and no swap. The top's main process peaked at
40.3 GB (``/usr/bin/time``). Samples of the machine's used memory every
20 s gave at most 42.8 GB while nothing else of size ran beside the run.
Twice a 13 GB flat timing session of this project was started beside it
and stopped again when less than 3.5 GB was left, the second time at
46.7 GB used. At 8 cores the run therefore fits with about 5 GB to spare
only on an otherwise idle machine. Whether fewer cores lower the main
process's peak was not measured.

4 The project's own checks
==========================

The own checks were run on the same build folder while the top's run went
on. Their results are given in the following table.

================================  =============================================
Check                             Result
================================  =============================================
layout-check, every level         pass; top +10.06 ps setup, +7.41 ps hold
scan shift, final netlists        pass; 12, 8, 10 and 54 chains as listed
four-state reset, every level     pass; no unknown value
equivalence, every level          EQUIVALENT (encoder 28 s, decoder 24 s,
                                  top 16 s)
coverage                          pass at every level
targets                           pass; SLVT 10.9% top, 10.2% chip; drop
                                  shares pass, chip 2.04% VDD, 2.27% VSS
flat timing                       FLAT PASS (OpenSTA): setup +8.7 ps at
                                  slow, hold +5.7 ps at fast, both modes
================================  =============================================

5 Not run
=========

* No clean checkout ran ``make signoff`` on these layouts, and no level ran
  ``signoff run --release``.
* ``make views`` was not run, so the hand-off views, the report and the
  integration notes remain those of release R1.
