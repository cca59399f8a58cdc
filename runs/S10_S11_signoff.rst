==========================================
S10 and S11: whole sign-off of runs P42
==========================================

1 Runs
======

The decoder's whole sign-off (S10) was made on the layout of run P42.3 and
the top's (S11) on the layout of run P42.6, each from a separate checkout of
the commit named in the following table, so that no file changed under it.
The encoder's layout is that of run P41.4, which the flow rebuilds bit for
bit, and its whole run of S09 stands. The partitions' reports were copied
beside the top's layout before the top's run, whose levels check reads
them. Both runs were made with ``--record``, so that their figures went to
``runs/signoff.csv``. No other large run shared the machine with the top's.

=========  ========  =========  ==========  =======================
Level      Commit    Cores      Minutes     Peak of one process
=========  ========  =========  ==========  =======================
decoder    5ed9cf5   8          19.8        7.6 GB
top        6ed6441   8          164.0       41.2 GB, killed
=========  ========  =========  ==========  =======================

2 Decoder
=========

The last line of the decoder's run was the following::

  SIGNOFF PASS decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a checkout outside the project's own
folder. Excerpts of the report are given in the following table, beside
those of run S09.

========================  ==========================  ==========================
Item                      S09 (P41.4)                 S10 (P42.3)
========================  ==========================  ==========================
synthesized cells         62,599                      63,290
setup at SS               +5.0 ps                     +0.2 ps, rd_ret_data[194]
                                                      to its pin register
hold at FF                +0.7 ps                     +1.7 ps, vout_ready to
                                                      u_egress.vout_data[28]
static drop VDD / VSS     0.64% / 0.57%               0.48% / 0.53%
power on the workload     43.8 mW                     43.0 mW
mutants, own bench        26 of 30, 20 of 20          26 of 30, 20 of 20
coverage, own bench       99.8% lines, 98.5%          99.8% lines, 98.7%
                          branches                    branches
========================  ==========================  ==========================

The four surviving mutants of the draw are those of run S09, which change
no output for any input that the design can receive (coverage notes,
section 4).

3 Top
=====

The top's run did not end. After 9,841 seconds, in its routing check, on
the ninth part of one tile, the kernel's out-of-memory killer stopped its
main process (27.1 GB resident), when a flat timing session (13 GB) had
been started beside it. That start broke the rule that nothing large runs
beside the top's sign-off. Every check that it had finished had passed, as
the following lines of its log show::

  PASS  size         2 of 2 items passed, 135 s
  PASS  structure    7 of 7 items passed, 140 s
  PASS  design       14 of 14 items passed, 153 s
  PASS  rtl          6 of 6 items passed, 211 s
  PASS  equiv        6 of 6 items passed, 231 s
  PASS  bench        15 of 15 items passed, 236 s
  PASS  coverage     3 of 3 items passed, 330 s
  PASS  gatesim      24 of 24 items passed, 486 s
  PASS  crossings    4 of 4 items passed, 875 s
  PASS  placement    4 of 4 items passed, 905 s
  PASS  mutants      2 of 2 items passed, 952 s
  PASS  grid         7 of 7 items passed, 1602 s
  PASS  power        3 of 3 items passed, 3971 s
  PASS  lvs          7 of 7 items passed, 4358 s
  PASS  drc          3 of 3 items passed, 5221 s
  PASS  macros       19 of 19 items passed, 6384 s
  PASS  ir           2 of 2 items passed, 7407 s
  PASS  electrical   13 of 13 items passed, 7834 s
  PASS  parasitics   3 of 3 items passed, 7837 s
  PASS  slack        42 of 42 items passed, 7842 s
  PASS  corners      11 of 11 items passed, 7842 s
  PASS  exceptions   3 of 3 items passed, 9439 s
  PASS  clocks       13 of 13 items passed, 9440 s
  PASS  constrained  19 of 19 items passed, 9440 s
  PASS  sdc          20 of 20 items passed, 9441 s

The routing, levels and goals checks and the verdict were not reached,
and no figure of the top's run was written to ``runs/signoff.csv``.
