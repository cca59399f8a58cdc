================================================================
S19 to S21: whole sign-off of the encoder, the decoder and P45.1
================================================================

1 Runs
======

The runs were made from commit f8924f6 in one checkout whose build folder
was empty at the start. ``make -j 3 final-all`` (4 threads a stage) built
every level from the committed files in 20 minutes: the encoder of P41.4,
the decoder of P44.1 and the top of P45.1. The router's final stage read
the top at +10.08 ps of setup and +14.01 ps of hold with no route
violation, and its tree stage printed::

  tree cells legalized: 961, 37504 other cells held in blocked areas, the farthest moved 18.7 um (clkbuf_2_0_0__028623_)

These are the figures of run P45.1, and the encoder's and the decoder's
GDS hash to those of P45.1 (sha256 80e206e5... and 3d712265...).

The partitions' runs S19 and S20 ran side by side. The top's run S21
started once both had ended, in the same build folder, since its levels
check reads their reports, with nothing else running beside it. Each run
was ``signoff run signoff/LEVEL.toml -j CORES --record``.

=====  =========  =====  =======  =================  ======================
Run    Level      Cores  Minutes  Peak of a process  Verdict
=====  =========  =====  =======  =================  ======================
S19    encoder    4      40.8     10.3 GB            SIGNOFF PASS
S20    decoder    4      37.6     8.9 GB             SIGNOFF PASS
S21    top        8      184.5    38.6 GB            SIGNOFF PASS
=====  =========  =====  =======  =================  ======================

The machine's memory in use peaked at 42.9 GB during S21.

A drop check of the top alone (``signoff run --only ir``, 2 cores) ran
beside S19 and S20 to read the drop early. It was stopped after 43
minutes, once it had read VDD (1.76%) and before VSS, so that S21 could
start as soon as the partitions' runs ended. S21's own drop check gives
the figures below.

2 Partitions
============

============================  ===================  ===================
Item                          Encoder (S19)        Decoder (S20)
============================  ===================  ===================
Setup at SS                   +1.75 ps             +2.20 ps
Hold at FF                    +1.08 ps             +1.58 ps
Static drop, VDD / VSS        0.86% / 0.76%        0.49% / 0.59%
Power                         85.4 mW              43.6 mW
Lines / branches, own bench   99.2% / 99.2%        99.2% / 98.2%
Mutants caught                28 of 30 (93.3%)     26 of 30 (86.7%)
============================  ===================  ===================

Both ran 28 checks with no failure. The figures equal those of the
encoder's run S15 and the decoder's run S18, and ``--record`` left their
rows of ``runs/signoff.csv`` unchanged.

3 Top
=====

S21 ended in SIGNOFF PASS::

  SIGNOFF PASS splicer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==================================
Item                                   S21
=====================================  ==================================
Setup at SS (func)                     +18.1 ps, vout2_ready into u_decoder2
Hold at FF (func and shift)            +12.1 ps, bank 1 descriptor write data into its macro
Setup at SS (shift)                    +58.5 ps
Drop on VDD                            1.76%, 12.3 mV at clkbuf_8_91__f (433.0, 346.4 um)
Drop on VSS                            1.89%, 13.2 mV at clkbuf_leaf_533 (433.4, 464.4 um)
Clock-pin slew at TT (func and shift)  46.3 ps at u_band_store.u_bank3.return_data[97], 0 of 19,290 pins over 60 ps
Port skew, worst                       6.2 ps (clk, shift, SS)
Power                                  573.0 mW
Lines / branches, own bench            99.4% / 98.1%
Mutants caught                         29 of 30 (96.7%; 90.0% by the own bench alone)
Levels                                 encoder and decoder reports PASS
=====================================  ==================================

The block's drop, with the encoder's added (0.86% on VDD and 0.76% on
VSS, run S19), is 2.62% on VDD and 2.64% on VSS, within the 3% per rail
(``make targets``).

Both worst drop points lie at x 433 um, in the span of the pair channel
of x 428.3 to 440.3 um, 3.4 and 3.5 um past the north ends of the macros
of bank 2 and bank 3, pair 2 (y 343.0 and 460.9 um), just past the
blockages, which reach 3 um beyond the macros' ends. There the
legalization keeps the tree builder's stacked cells beside their spots. The five worst points of each rail are clock buffers
and a tap there. The drop maps are ``doc/images/splicer_ir_vdd_s21.png``
and ``doc/images/splicer_ir_vss_s21.png`` (``scripts/ir_map.py`` on S21's
voltage files, worst point of each 5 um bin, red at 2%). VSS is 0.11%
inside the top's share.

The slowest clock pin at the typical corner reads 46.3 ps at sign-off
against 45.5 ps on the router's extraction (``make clock-slew-splicer``).

4 Project's own checks
======================

After S21, ``make flat-timing``, ``make clock-tree``, ``make
port-budgets``, ``make targets TARGETS_IR=yes`` and ``make
layout-check-LEVEL`` ran on the same build folder, as ``make signoff``
runs them, and all passed. Flat timing gave FLAT PASS with the figures of
P45.1 in the flat timing notes, section 5.1: setup +10.0 ps at slow and
hold +9.2 ps at fast in the functional mode, +52.2 ps and +9.2 ps in the
shift mode, clk 431.7 to 501.4 ps of insertion with 69.7 ps of skew at
slow. The budget check found all 157 port groups and placements inside,
the tightest decoder 1's vout_ready minimum at -43.2 ps against -45 ps.
The targets gave SLVT shares of 9.2%, 17.5% and 8.4% for the encoder,
decoder and top, 13.8% over the chip. ``make scan-shift-all``, ``make
reset-x-all``, ``make equiv-LEVEL`` and ``make coverage``, the rest of
``make signoff``'s own checks, were not run on this build folder.

5 Not done
==========

The runs were not made by one command of ``make signoff``: its parts ran
one by one as listed above, in the order and with the options that it
uses, apart from ``--record`` and the cores of the partitions' runs
(``make signoff-LEVEL`` gives them no ``-j``). The release bars
(``signoff run --release``) and ``make views`` were not run on these
layouts. The drop at the channels' ends was not examined beyond the figures and
maps above.
