==========================================================
P25 to P28: port budgets against the partition clock trees
==========================================================

1 Runs
======

P25 and P26 took the decoder and the encoder from placement through the
first clock trees, routing and repair on extracted wires.  Both routed
without violations, but the input ports missed hold, and the encoder's
missed setup as well:

=======  ====================  =============  ============  ===========
Run      Level                 Tree latency   Setup (ps)    Hold (ps)
=======  ====================  =============  ============  ===========
P25      decoder, RVT tree     291 to 299 ps  +0.1          -15.7
P26      encoder, RVT tree     349 to 358 ps  -19.1         -20.3
P27      decoder, SLVT tree    192 to 201 ps  +6.2          +1.7
P28      encoder, SLVT tree,   233 to 254 ps  +3.5          -8.1
         clock pin centred
=======  ====================  =============  ============  ===========

Latencies are the tree builder's estimates at the slow corner, slacks the
final stage's on extracted wires with the constraints read again on them.

2 Cause
=======

An input may change at the mean clock arrival (input delay 0 to 543 ps).
The 5% derates then take the reference register's late arrival against the
port register's early one, which at the slow corner was 56 ps of the
encoder's 714 ps cycle, and at the fast corner the reverse, 30 ps.  A
worst path of P26 shows it::

  325.4   reference register clock, late          (slow)
  543.0   input external delay
  264.9   port register clock, early              (714 ps later)
  -20.7   slack

With 21 ps of setup uncertainty and 13 ps of setup time, about 80 ps were
left for the input path at the slow corner, while hold at the fast corner
needed 44 ps there, or some 90 ps at the slow corner.  No count of hold
buffers met both.  The hold repair also took back whole batches of hold
buffers whenever a few of them cost setup.

3 Fix
=====

The trees were rebuilt of SLVT buffers, and the encoder's clock pin was
moved from its south-east corner to the middle of the south edge.  Each
shortens the latency that the derates take their share of.  Port and
memory input paths now get hold buffers of their own, one path at a time,
while they keep 28 ps of setup slack.  The decoder closed (P27).  The
encoder's port paths are still 8 ps short of hold at 112 ends (P28), which
stays open in the pending list.

4 Unchecked
===========

The figures are the router's own timing.  Sign-off read the encoder of P26
within 0.3 ps on hold, but 7 ps lower on setup, and the decoder of P27 6 to
12 ps lower on setup; routed repair now aims 8 ps above zero.
