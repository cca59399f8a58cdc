=====================================================
P35: correlation with sign-off and partition budgets
=====================================================

1 Cause
=======

Sign-off read the partitions 6 to 22 ps worse in setup than the router's
final stage had (runs S01 and S02), and flat timing read the encoder's DCT
paths at -32.8 ps where the encoder's own layout read +3.5 ps.  The same
layouts (P27 and P28) were timed again with one input exchanged at a time:
the router with its own parasitics and with sign-off's, with its sign-off
aim as the flow set it and with the Liberty tables read as they are, and
OpenROAD's timer on both sets of parasitics.  The worst setup slack read as
follows.

=============================================  ============  ============
Reading                                        Decoder P27   Encoder P28
=============================================  ============  ============
router, as the flow stood                      +1.5 ps       +3.5 ps
router, sign-off's parasitics                  +1.5 ps       +4.1 ps
router, tables as they are, own parasitics     -13.7 ps      -21.4 ps
router, tables as they are, sign-off's         -6.1 ps       -19.0 ps
OpenROAD, sign-off's parasitics                -6.0 ps
sign-off                                       -6.0 ps       -18.8 ps
=============================================  ============  ============

The router's timer took 0.94 of every late data delay, its default below
1.2 V.  On the decoder's scan input path the three hold buffers read 38.97,
38.60 and 39.08 ps in the router against 41.32, 41.06 and 41.58 ps at
sign-off, from the same table value (39.35 ps) and the same 5% derate.
The router's extraction read 11.7% more wire capacitance per net than
sign-off's (median over 34,704 nets of the decoder, 8.9% in total).
Older versions of its engine read 5.5% more, and one layer of context 3.0%,
and neither was taken.  Via resistance, the delay calculator and reading
the parasitics per corner changed nothing.

The partitions' port windows were the second cause.  Their inputs had
0 to 543 ps and their outputs 0 to 493 ps.  With the clock paths derated
5% each way and no reconvergence credit between the mean register and a
port flop, hold buffers at the encoder's input flops cost more setup than
the window held (-8.5 ps at 17 chain heads, -7.6 ps at rst_n and cfg).

2 Changes
=========

* The router reads the tables as sign-off does (tools' hooks).
* The partitions' budgets are derived from the registers at both ends,
  from flat timing of run P34 (Frame-Store Splicer Specification, section
  10.1).  Flat timing writes each placement's port arrivals, and
  ``scripts/port_budgets.py`` tabulates them.
* The scan chains begin and end beside their pins, and end on flops that
  reset clears (commit 2bb2d39).

Each run took the partition from synthesis to its final stage at 4
threads.  Slacks are the router's final reading and sign-off's ``--only
slack`` reading of the same layout.

======  ========  ===========================================  ===============  ===============
Run     Level     Change                                       Router (ps)      Sign-off (ps)
                                                               setup / hold     setup / hold
======  ========  ===========================================  ===============  ===============
P35.1   encoder   tables as they are, budgets as before        +0.0 / -6.6      -0.2 / -7.6
P35.2   encoder   budgets of both ends, latest + 25 ps         -2.3 / +0.9      -1.5 / +1.3
P35.2   decoder   the same                                     +2.2 / +1.7      +2.7 / +0.6
P35.3   encoder   latest + 15 ps                               -2.9 / -7.9      -3.2 / -7.8
P35.3   decoder   the same                                     +3.5 / +2.3      +5.5 / +2.3
P35.4   encoder   port-driven minimums of +2 and +3 ps         +2.4 / +2.9      +3.1 / +2.5
======  ========  ===========================================  ===============  ===============

The decoder of P35.3 and the encoder of P35.4 are the layouts that the flow
now builds.  In P35.3 the encoder's vin0 ports closed their window from
both sides: one port flop clocked 29.6 ps after the mean at FF needed 48 ps
of data delay, and its neighbours missed setup by 2.9 ps.  The minimum of
-3 ps at the ports that the top drives from its own ports had been rounded
further than the derivation asked (+4.6 ps); with +2 ps both sides met.

Over these runs the router read the worst setup slack between 0.3 ps better
and 2.0 ps worse than sign-off, and the worst hold slack between 1.1 ps
better and 0.4 ps worse.  Repeating the decoder's final stage from the same
routed database at 4 threads gave the same DEF and parasitics, byte for
byte.

3 Not done
==========

The router's extraction was left as it is, since its error lies on the
side of setup and the hold aim of 2 ps covers its hold side.  The port
flops' own clock arrivals, which spread 30 to 40 ps about the mean in both
partitions, were left to the tree builder; useful skew of 20 ps at the
encoder's tree stage changed neither slack.
