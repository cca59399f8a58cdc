====================================
Clock Trees, Routing and Final Views
====================================

1 Stages
========

Each level is taken from its placement to GDS in four more stages, five at
the top, which follow the floorplan, scan, power grid and placement stages
described in the Floorplan and Placement document.

=======  ==================================================================
Stage    Work
=======  ==================================================================
cts      clock trees, constraints read again on the tree, setup repair
route    global route, setup and hold repair on its wires, detailed route
repair   hold padding and repair on extracted wires
shift    at the top only, hold repair of the shift mode on extracted wires
final    fillers, checks, parasitics, netlist, and at the decoder threshold
         swaps on paths short of setup
=======  ==================================================================

From the tree on, every stage but the shift stage times the slow corner
(setup) and the fast corner (hold) together, with the derates and
uncertainties of the functional constraints.  Scan enable is left free in the layout, so that
the shift paths are timed and repaired too.  Each stage saves a database, a
DEF and a netlist, and make redoes a stage only when the content of one of
its inputs changes.  The top is laid out against each partition's abstract
and its timing views, which are written from the partition's final stage
with its extracted wires, one session per corner.

The GDS of each level is streamed from its final DEF by a step of its own
after the final stage (``scripts/final_gds.py``, on KLayout).  Every cell's
layout is taken from exactly one file, the standard cells from the kit and,
at the top, each partition from its own GDS.  A file that defines a cell
already taken in another way is refused.  The SRAM cells stay empty,
because the kit has no layout of them and sign-off takes them as black
boxes.  Their abstracts cover every pin with obstruction metal, which would
join the pins if it were drawn.  The same DEF and cell files give the same
GDS, byte for byte.  In release run R1 and before, the final stage wrote
the GDS itself, and the top's file held 253 of its 267 standard cells and 9
via cells two or three times over, once for each file that held them.
Streamed again from the final DEFs of run R1, the partitions' files hold the
same layout as before, and the top's file the same shapes and instances with
every cell defined once.  Sign-off's DRC and LVS have not yet read the
streamed files.

The partitions have registers at their pins.  At the top, where none
stand, each input whose loads, or output whose driver, is not a buffer gets
a buffer at its pin after placement (195 in run P33), since every switching
port needs one between it and the logic.  The buffer goes to the core's
edge beside its pin and is kept from repair, which in run P32 had taken
out 73 of 196 such buffers and left those of the read address without one.
An output driven by a tie cell never switches and gets none.

2 Clock trees
=============

2.1 Partitions
--------------

The partition trees are built of SLVT buffers, with leaves of at most 30
registers within 40 um, a slew of 60 ps at the registers and a skew limit of
40 ps.  The tree's depth matters more than its skew here.  An input may
change at the mean clock arrival, and the 5% derates on the clock path take
about a fifth of the slow-corner latency from the input's setup budget and a
sixth of the fast-corner latency from its hold margin.  With the first,
RVT trees (290 ps in the decoder, 345 ps in the encoder) no number of hold
buffers met both at the input ports.  The SLVT trees, and the encoder's
clock pin at the middle of its south edge, brought the latencies to 195 ps
and 240 ps.

2.2 Top
-------

Each partition's own tree is 200 to 250 ps deep, so its clock pin must be
reached that much before the top's registers.  A single tree balances every
sink of its net to one latency, which put the partitions' registers 300 ps
after the top's.  The clock port therefore drives four root buffers:

* the top's own registers and the SRAM clock pins, which are on the register
  tree and not on a tree of their own,
* the four decoder clock pins, balanced among themselves against the
  latencies of their timing views,
* the encoder's clock pin, whose own tree is about 35 ps deeper than the
  decoder's,
* the clk_axi divider's toggle flop and the clock input of its bypass cell.

The bypass cell's output, clk_axi, gets a tree of its own.  After the trees
are built, each branch's own latency is measured, that is the mean arrival
at its registers less the delay of any chain at its root, and every branch
but the latest gets a chain of SLVT buffers at its root that makes up the
difference, to within one buffer.  A pass that overshoots shortens the
chain again rather than delaying the other branches.  Until run P37 the
branches were balanced in pairs, each pass delaying whichever side was
early, and the overshoots left 13 buffers on the top's branch and 9 on the
partitions', about 130 ps of insertion that every sink carried.  The
divider's branch is the latest. The encoder's branch gets two buffers
fewer than the decoders', so that its inputs' minimums, which count from
its registers' mean, keep inside their budgets (run P44.3 read them up to
18 ps outside with as many buffers, and P44.4 up to 6 ps with one fewer).
On global routes the route stage measures the decoders' mean again and
moves their branch alone by whole buffers. In runs P44.5 and P45.1 the top's branch
has 6 buffers, the encoder's 2 and the decoders' 5. With one branch for all five, the route stage had moved
the encoder along with the decoders, and flat timing read its registers 47
ps after the top's (run P41.4). The divider's toggle flop runs ahead of
the other registers and is kept out of the scan chains.

The tree is built with placement blockages over the 43 channels of 13 um or
less between macros, the 12 um pair channels of the band store among them,
each drawn 3 um past the macros' ends. The halo of the macro on a pair
channel's west side cuts the M5 straps beside it, so the rails of the
channel and of the rows at its ends are fed through fewer via stacks than
open rows. A BUFx24 of the tree in one channel dropped 2.21% of VDD at
sign-off (run S13), and with the channels alone blocked the tree's cells
at the channels' ends dropped 2.99% of VDD and 3.99% of VSS (run S16). The
tree's cells are legalized at once with the blockages in place, and are
then held themselves, since later legalizations had moved up to 62 of them
into the channels' free rows (run P44.2). In that legalization only the
cells that stand in a blocked area are held; every other cell may move
aside, so that the builder's stacks of tree cells, up to ten buffers on one
spot at a channel's end, are placed beside their spot and not at the
nearest free site along the channel, where a leaf buffer's clock pins
exceed the 60 ps slew limit at the typical corner (run record P45). The
stage reports the count left in the blocked areas,
none in runs P44.4 to P45.1, and the farthest move of a tree cell, 18.7 um
in P45.1.

In shift mode the bypass cell passes clk from its A1 pin, without the
toggle flop's clock-to-output delay, so clk_axi's registers were clocked
about 90 ps (slow corner) earlier than in the functional mode, and sign-off
found 1,121 shift paths into the top's registers short of hold (run S03).
The A1 pin's leg is therefore delayed by a chain of the same buffers until
its clock arrives with that of the B1 pin, to within one buffer (five
buffers in run P33).  Once routed, the two legs still differed by a few ps, and
flat timing found scan paths between clk_axi's and clk's registers up to
6.5 ps short of hold in the shift mode alone (run P36).  The top's shift
stage therefore repairs hold in a session that holds only the shift
constraints at the fast corner, where scan_en at 1 leaves only the scan
paths timed, and aims at 15 ps.  It follows the repair stage, since the
functional repair took load off the launch registers of some of these paths
and made them up to 21 ps faster when it came after the shift stage (run
P39).  Scan inputs and data pins of clk_axi's registers that the shift
stage's repair leaves short get buffers of their own, the data pins only up
to the functional hold aim of 2 ps.

The divider's phase copy, on the top's branch, takes its data from the
toggle flop, some 350 ps earlier, through the logic that also takes the
divider clear.  The placer had taken the copy 280 um towards the
``axi_phase`` pin, and that wire, with the hold delay that the path needs,
cost the clear 55 ps of setup at sign-off (run S03).  The copy is now
placed beside the toggle flop, and the hold delay goes on the toggle
flop's output ahead of that logic (section 3).

3 Hold
======

Hold is repaired once the wires are routed.  On the estimated clock wires
of the tree stage, repair padded port paths that the routed tree did not
need, at the cost of their setup slack.  One path is padded at the tree
stage: the toggle flop's output into the logic of the divider's next phase,
at the top, since repair puts its delay at the phase copy's data pin, where
the divider clear from the top's branch pays it too.  Its load that leads
to the bypass cell is left out, since delay there would move clk_axi.  On the extracted wires, the input
port paths into the top's own logic and the SRAM input pins (50 ps of hold
at every corner) are padded first, one buffer a path and round, while the path keeps 28 ps of
setup slack, and general repair follows.  Repair alone judged its hold
buffers as one batch and took them all back when a few of them cost setup.
The top's own check times a partition pin against the partition's view,
which asks less than the partition's input minimum. Paths from the top's
ports into a partition are therefore padded to that minimum after repair,
counted from an estimate of the placement's mean clock arrival (the late
arrival at its clock pin and its view's latest clock tree latency), with a
margin of 10 ps for the estimate and while the path keeps 60 ps of setup
slack. Flat timing reads the vout_ready paths about 30 ps below the top's
own timing, so they get no padding there. Paths that the top's registers
launch are left to the partition, since their minimum counts from the
launch register.

Every input and output port that meets logic, a partition's pin included,
gets an SLVT buffer at its pin.  West of the encoder a channel of 4.80 um
of rows holds the buffers of the video ports; without it those buffers were
legalized above, below or east of the encoder, and each video input ran
some 15 fF of wire out and back (run P37.1).  The top's repair also puts
repeaters on every wire longer than 200 um, which gives the static test_mode
net, held by case analysis and so never seen by the slew repair, a chain of
buffers to the decoders.

4 Checks
========

The final stage counts wiring faults, antenna faults and route violations,
and its report section gives the worst setup and hold slack after the
constraints have been read again on the final wires, as sign-off reads
them.  ``make layout-check-LEVEL`` holds these to zero faults and no
negative slack, save what the pending list names under
``layout/LEVEL/ITEM``.

5 Correlation with Sign-off
===========================

Sign-off extracts the routed layout afresh and times it in one session for
each mode and corner, with the Liberty tables as they are.  The final stage
of the flow times the same layout with the router's own extraction and
timer.  On the layouts of runs P27 and P28 the two disagreed by 6 to 22 ps.
Each part of the gap was measured by timing the same layout with one input
exchanged at a time, and the results are given in the following table (run
P35's record).

===========================================  ============  ============
Reading of the worst setup path              Decoder P27   Encoder P28
===========================================  ============  ============
router, as the flow stood                    +1.5 ps       +3.5 ps
router, sign-off's parasitics                +1.5 ps       +4.1 ps
router, tables as they are, own parasitics   -13.7 ps      -21.4 ps
router, tables as they are, sign-off's       -6.1 ps       -19.0 ps
sign-off                                     -6.0 ps       -18.8 ps
===========================================  ============  ============

Two causes were found.

* The router's timer took 0.94 of every late data delay, its default for
  libraries under 1.2 V.  Sign-off reads the tables as they are, so the
  router read data paths 6% faster.  The flow now sets the router to read
  the tables as sign-off does, and repair works on that reading from
  placement on.
* The router's extraction reads 5% to 12% more wire capacitance per net
  than sign-off's (median 11.7%, total 8.9% on the decoder).  Its setup
  reading is then up to 7.7 ps worse than sign-off's on wire-heavy paths,
  and its hold reading up to 1.2 ps better.  The extraction engine's older
  versions and a shallower context came closer (5.5% and 3.0%) but not to
  zero, and were not taken, since the error lies on the safe side for
  setup.

Via resistance, the delay calculator, reading the parasitics once or per
corner, and the clock paths (same reference register, same reconvergence
credit, clock buffer delays within 0.4 ps) made no difference.

The final stage times slow and fast in one session.  For a divided clock
that mixes the corners' latencies ahead of the divider, which makes the
top's hold on clk_axi paths read worse than sign-off's, on the safe side.

The repair aims follow from the remaining gap.  After the change, the
router read the partitions' worst setup slack between 0.3 ps better and
2.0 ps worse than sign-off, and the worst hold slack between 1.1 ps better
and 0.4 ps worse (run P35).  The hold aim of 2 ps covers the hold side, and
the setup aim of 8 ps covers the setup side.  The run-to-run swing of run
P33 (10 to 60 ps) came from changed inputs, not from repeats.  The same
inputs at the pinned thread count give the same layout and slack, and each
layout is judged on its own final reading, which now lies within that gap
of sign-off's, so the aims are not raised for the swing.  A layout whose
final reading ends below the aim is taken as it is, and sign-off's reading
decides.

6 Results
=========

The layouts of the final stage, as the flow rebuilds them from this
commit at 4 threads, give the following figures.  Slacks are the router's
own reading on extracted wires, with the constraints read again on them.
The rows marked earlier are earlier layouts.

=======  =====  ===========  ==========  ==========  ===========  ==========
Level    Run    Cell area    Setup (ps)  Hold (ps)   Route        GDS
                                                     violations
=======  =====  ===========  ==========  ==========  ===========  ==========
encoder  P41.4  22,558 um2   -0.2        -0.6        0            written
decoder  P44.1  12,623 um2   +2.0        +2.0        0            written
top      P45.1  218,006 um2  +10.1       +14.0       0            written
top      P44.5  218,010 um2  +8.4        +15.1       0            (earlier)
top      P44.4  217,389 um2  +4.0        +2.3        0            (earlier)
decoder  P43.1  12,430 um2   +0.2        +1.0        0            (earlier)
top      P43.2  218,269 um2  +8.2        +3.0        0            (earlier)
decoder  P42.3  12,363 um2   +0.1        -0.3        0            (earlier)
top      P42.6  217,678 um2  +12.1       +3.0        0            (earlier)
decoder  P41.4  12,369 um2   +0.5        +1.7        0            (earlier)
top      P41.4  217,174 um2  +9.3        +5.7        0            (earlier)
encoder  P38.9  22,498 um2   +1.6        +1.7        0            (earlier)
decoder  P38.5  12,293 um2   +0.7        +0.9        0            (earlier)
top      P38.9  217,137 um2  +8.1        +7.4        0            (earlier)
encoder  P36.7  22,481 um2   +0.7        +1.6        0            (earlier)
decoder  P35.3  11,771 um2   +3.5        +2.3        0            (earlier)
top      P37.6  218,143 um2  +10.1       +7.4        0            (earlier)
top      P36.7  217,414 um2  -6.4        +5.6        0            (earlier)
top      P34    217,511 um2  +2.0        +2.2        0            (earlier)
top      P33    218,565 um2  -6.4        +0.6        0            (earlier)
top      P32    216,688 um2  -23.5       +2.1        0            (earlier)
encoder  P28    22,427 um2   +3.5        -8.1        0            (earlier)
decoder  P27    11,701 um2   +1.5        +1.2        0            (earlier)
=======  =====  ===========  ==========  ==========  ===========  ==========

The cell areas include the SRAM macros, taps and tree.  The encoder's
layout is that of P41.4, which the flow of P44 and P45 rebuilds to the same DEF.
The decoder's final stage swaps 19 cells to a faster threshold on paths
that its routed repair left short of 2 ps setup (run P44.1, -3.2 ps before
the swaps).  Runs P39 to P45 give the layouts that led to these.  The
top's detailed route (P45.1) left no violation.  The share of the tracks
that its routed signal wires take is drawn below, worst layer of each 5 um
bin, green for none and red for all (``make congestion-splicer``).  The
worst bin takes 83% of its tracks, and 95% of the bins take at most 48%.  The partitions' own wires lie inside their
abstracts and are not drawn.

.. image:: images/splicer_congestion.png
   :width: 640

Before run P35 sign-off read the partitions' setup slack 6 to 22 ps below
the router's reading.  Section 5 gives the causes and the change.  The open
items are listed in the pending list.

The partitions' final layouts are drawn below (``make picture-LEVEL``), the
encoder of P41.4 first and the decoder of P44.1 second.

.. image:: images/encoder_final.png
   :width: 480

.. image:: images/decoder_final.png
   :width: 480
