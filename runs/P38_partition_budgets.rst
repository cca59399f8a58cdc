===================================================
P38: partition budgets, decoder pace and new layouts
===================================================

Run P38 derived the partition budgets of the Frame-Store Splicer
Specification, section 10.1, again from the tree of run P37, laid out the
decoder with the RTL that keeps its pace with fully dense substreams
(commit 2acd03a), and laid out every level again. Every layout was built
from its floorplan or clock tree to its final stage at 4 threads, in one
build folder from a separate checkout of the commits named below. Figures
are the router's final stage unless a line names flat timing (OpenSTA,
``make flat-timing``) or sign-off.

1 Runs
======

The layouts are given in the following table (setup and hold in ps at the
router's final stage).

=====  ======================================================  ===========  ===========  ===========
Run    Change                                                  Encoder      Decoder      Top
=====  ======================================================  ===========  ===========  ===========
P38.1  minimums from run P37.6 less 8 ps (67f7971)             -5.3 / -20.3 +0.6 / -28.9 not built
P38.2  maximums from run P37.6 plus 15 ps, port hold padding   +1.3 / +4.2  +2.7 / +0.4  +2.6 / +2.3
       through repair buffers (8de93fc)
P38.3  decoder RTL 2acd03a, staging macro 2.592 um east        as P38.2     +0.2 / +1.1  not built
       (1d18756)
P38.4  budgets widened to cover the top of P38.2 (7c9ae2f)     -0.8 / -9.1  -3.0 / -4.6  not built
P38.5  encoder vin -35, decoder vout_ready -45, decoder        -1.1 / -4.1  +0.7 / +0.9  not built
       outputs -35 ps (f51dcad)
P38.6  encoder vin -30 ps (uncommitted trial state)            +1.6 / -3.2  as P38.5     not built
P38.7  P38.6 and padding of the encoder's outputs              +1.0 / -0.2  as P38.5     not built
       (uncommitted trial state)
P38.8  encoder outputs held to 38 ps (e3122eb)                 +1.0 / +1.1  as P38.5     +27.0 / +2.2
P38.9  encoder vin -28 ps (5bae04b)                            +1.6 / +1.7  as P38.5     +8.1 / +7.4
=====  ======================================================  ===========  ===========  ===========

P38.9 is the layout that the flow builds.

2 Partition budgets
===================

2.1 Cause
---------

The budgets of release R1 came from flat timing of run P34, whose tree
placed the top's registers up to 50 ps before the partitions' mean. The
tree of run P37 launches up to 74 ps before a decoder's mean, with the early
derate on the launch and the late derate on the mean, so the earliest
arrivals of run P37.6 lay up to 26.7 ps below the minimums. The partitions
had padded their inputs for the old minimums only.

2.2 First derivation and the hold window
----------------------------------------

Minimums at the earliest arrival of P37.6 less 8 ps (P38.1) left the
partitions short of hold by 28.9 ps on the decoder's return data and
20.3 ps on the encoder's video inputs. Two causes were read from the final
stage. The port hold padding searched four levels from each port, and the
route stage's repair had already put five buffers ahead of each return-data
flop, so the padding found none of those paths (``hold padding: 0 buffers
on 953 paths``). And the maximums, still those of P34, left too little
setup slack at the slow corner for the hold buffers that the fast corner
asked: a return-data path needed about 88 ps at FF, about 180 ps at SS.
P38.2 searched 16 levels and took the maximums from P37.6 plus 15 ps, and
both partitions met setup and hold.

2.3 The top's tree moves
------------------------

Flat timing of P38.2 passed (setup +9.6 ps at slow, hold +2.3 ps at fast),
but the budget check failed on 11 groups: the top's registers came 25 to
30 ps later against the partitions than in P37.6 (clk 433.1 to 505.0 ps at
slow, against 412.5 to 464.5 ps). The decoder's reset arrived up to
158.8 ps after its mean (maximum 130 ps), the encoder's video inputs from
28.7 ps before it (minimum -20 ps), and top registers captured encoder
outputs 30.3 ps after it. The budgets were then taken over both runs
(P38.4), and the partitions' final stages could not hold the widest of
them: the encoder's video inputs have at most a few ps of setup slack at
SS once they are padded for hold at FF, and its outputs keep less than one
hold buffer of setup slack. P38.5 to P38.9 narrowed those budgets to what
each final stage holds, and in P38.7 the hold padding also took the
encoder's outputs.

2.4 Decoder drop
----------------

The decoder's sign-off of P38.2 failed its drop limit (1.04% on VDD,
7.3 mV at clock buffer clkbuf_4_5__f_clk, against 0.56% in run S07). The
rails beside the staging macro end at its halo and are fed from M5 straps on
one side only, and the buffer sat 2.4 um from the only strap that fed its
rail. P38.3 moved the macro 2.592 um east, so that the rails' west end lies
just past a strap pair and their east start just before one. The decoder's
sign-off of P38.9 reads 0.67% on VDD and 0.65% on VSS.

3 Decoder pace
==============

Decoder bench test dense_slots started slice 2 of every row 396 cycles after
slice 1, and encoded_dense up to 401 cycles after the slice before (198 and
201 at eight lanes), where the specification's output frame section asks
for one slice every 384 cycles. Each substream end had cost a lane up to
three parse steps: the feed handed over the next substream's first chunk
only after the end, the lane spent one step starting from idle, and a first
chunk shortened by its start offset needed one more. Commit 2acd03a hands
the next first chunk over right after the current substream's last chunk,
fills it to 32 bits from the chunk after it, and starts the held substream
on the way to the lane's next parse step (design review row T4). Both tests
are now among the decoder's directed runs, and ``make decoder-lanes8`` runs
them at eight lanes. Synthesis grew from 59,628 to 62,621 cells, and the
decoder's utilization from 68% to 71%.

4 Result of P38.9
=================

The top of P38.9 meets setup and hold at the router's final stage (+8.1 ps
and +7.4 ps). Flat timing in the functional mode reads setup +7.8 ps at
slow and hold +7.4 ps at fast, with clk at 396.9 to 460.4 ps at slow
(skew 63.6 ps). In the shift mode it misses hold at fast by 5.7 ps on
scan paths inside the register block. The budget check finds 156 of 157 port groups and
placements inside their budgets. The encoder's video inputs arrive from
28.2 ps before its mean, 0.2 ps earlier than their minimum of -28 ps, and
stay in the pending list: the top's port paths arrived from -9.3 ps (P37.6)
to -28.7 ps (P38.2) as the top's tree moved between layouts, and the
encoder's own window holds no earlier minimum at its sign-off.

The whole sign-off of every level on P38.9 is run S08. The encoder and the
decoder pass. The top fails on hold in the shift mode (-6.7 ps inside the
register block) and on the die area goal, since the die came out one
0.96 um grid step wider (``runs/S08_signoff.rst``).
