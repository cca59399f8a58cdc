==========================================================
P33: the top's clock legs, port buffers and east channel
==========================================================

1 Cause
=======

The whole sign-off run S03 of the top, on the layout of run P32, failed on
these items, beside the partitions' own misses:

* setup/func/SS, -55.0 ps from the divider clear flops to the divider's
  phase copy.  The placer had taken the copy 280 um towards the
  ``axi_phase`` pin, and the hold delay that its data needs from the toggle
  flop, some 350 ps earlier, sat on its data pin, where the clear from the
  top's branch paid it too;
* hold/shift/FF, -35.2 ps at 1,121 ends, and output_hold/shift/FF, -12.9 ps
  at ``s_axi_rdata``.  In shift mode the clock select passes clk from its A1
  pin, without the toggle flop's clock-to-output delay, so clk_axi's
  registers were clocked about 90 ps (slow corner) earlier than in the
  functional mode;
* electrical, 157 ports meeting logic, since repair had removed 73 of the
  196 port buffers, and a buffer on the constant ``s_axi_bresp[0]`` with a
  380 ps slew;
* drc, four markers of V5.M5.EN.1, where a via from M5 to M6 stood at the
  end of a 24 nm sliver of an M5 strap that a macro's halo had cut along
  its length.

The router's own reading of P32 was -23.5 ps, behind ``vout0_ready``, whose
hold buffer had found no room beside its pin and stood 90 um away.

2 Changes
=========

Each run below took the top from its floorplan to its final stage at
8 threads; the partitions' layouts are those of P27 and P28, which these
changes leave as they were.  Slacks are the router's own at the final
stage.

======  ==========================================================  ==========  =========  ===========
Run     Change                                                      Setup (ps)  Hold (ps)  TNS (ps)
======  ==========================================================  ==========  =========  ===========
P32     (before)                                                    -23.5       +2.1       -181.7
P33.1   phase copy beside the toggle flop; A1 leg delayed; port     -7.8        -9.7       -26.9
        buffers kept from repair, none on tied outputs; sliver
        end vias removed; no hold buffer on ``vout*_ready``
P33.2   hold delay of the phase copy on the toggle flop's output,   -32.1       +6.4       -814.7
        at the tree stage; hold buffers on ``vout*_ready`` again
P33.3   a channel of rows east of the decoders, from the spine      +4.8        +0.4       0
P33.4   the toggle flop's load towards the clock select left out    -25.0       +3.2       -108.5
        of that hold delay
P33.5   port buffers moved to the core's edge beside their pins     -37.6       +1.6       -215.6
P33.6   the same channel west of the encoder, from the write        -67.5       +3.7       -366.8
        side; the top's scan ports given the whole cycle in the
        functional mode
P33.7   P33.5 with the scan ports' whole cycle, no west channel     -6.4        +0.6       -6.4
P33.8   P33.5 with the west channel, scan budget of 290 ps          -28.2       +4.2       -1,403.5
P34     P33.7 with an external share of 100 ps on the scan ports    +2.0        +2.2       0
======  ==========================================================  ==========  =========  ===========

What each run showed:

* P33.1: the phase copy beside the toggle flop and the A1 leg (five
  buffers, to within 9 ps of the B1 leg) took the divider path to +4.7 ps
  and the top's shift hold to -1.2 ps, from -35 ps, in a shift-mode timing
  of the final stage, the ``vout*_ready`` ports aside.  Without their hold
  buffers the ``vout*_ready`` paths missed hold by up to 9.7 ps.
* P33.2: the tree stage found a second load of the toggle flop's output, an
  inverter that leads to the clock select, and padded it too (six buffers),
  which moved clk_axi 80 ps late.  P33.3 kept that fault, so its figures do
  not stand for a good layout; P33.4 left that load out.
* P33.3: the decoders had stood flush with the core's east edge, so every
  buffer of a ``vout`` path went round them.  With 4.32 um of rows between
  them and the core's edge, taken from the spine and so with the die
  unchanged, the ``vout`` ports met both setup and hold.
* P33.4 and P33.5: the worst ends were now decoder 3's scan outputs, 470 um
  from their pins on the south edge, against the ingress budget of 290 ps
  that the constraints gave the scan ports in the functional mode, with
  the encoder's ``vin*_ready``.  A port buffer that repair may not size or
  move must stand at its pin: in P33.4 one stood some 50 um from it.
* P33.6: a second channel, west of the encoder, came with a top tree whose
  latency reached 803 ps (the divider's branch started 214 ps behind the
  top's registers, against 86 to 125 ps in the other runs), and is left
  out.  P33.7 and P33.8 split that run's two changes.
* P33.7: the scan ports take the whole cycle in the functional mode, since
  the tester drives and samples them only in shift mode (specification
  sections 8.3 and 10.2); the specification's limits give them no budget
  there.  This is the layout that the committed flow builds.

* P34: the early sign-off run of the top in CI refused the scan ports'
  share of zero (its constraint check takes it for an easing), so they
  take 100 ps, about a third of the ingress budget.  The layout rebuilt
  with that share met setup and hold at the final stage; its setup slack
  of +2.0 ps is no margin, given how far the earlier runs moved.

3 Result of P33.7
=================

The layout of P33.7, as the flow rebuilds it at commit 116aaa7 (P33 in the
run table), with flat timing on it (Frame-Store Splicer Flat Timing, section 5.4):

* final stage: setup -6.4 ps at one end, ``vout1_ready`` into decoder 1
  (TNS -6.4 ps), hold +0.6 ps, 0 wiring faults, 0 antenna faults, 0 route
  violations; design area 218,565 um2;
* global route: no overflow on any layer (M2 to M7 at 4.5% to 15.2% of
  their resources); the tightest 2.3 um bin takes 118% of what detailed
  routing can fill, and 0.4% of the die lies above 100%;
* clk latency at the final stage 75 to 610 ps, the low end being the
  divider's own branch;
* 188 port buffers placed and all in the final netlist; 32 slivers of M5
  with 6 end vias removed;
* flat timing: setup -34.4 ps in the functional mode at the slow corner
  (TNS -2,032 ps), from decoder 0's status to the top and inside the
  encoder's DCT; hold met in the functional mode at both corners and in
  shift mode at the slow corner, -2.4 ps at two register port outputs at
  the fast corner (was -58.5 ps, TNS -18,757 ps); clk insertion 511 to
  574 ps and skew 62.6 ps at the slow corner; the divider path +248 ps
  at the final stage;
* the phase copy's hold delay, 34 buffers at the tree stage on the toggle
  flop's output, leaves the hold of that path at +98.5 ps at the tree
  stage, more than it needs: the step of 12 ps a buffer that the count
  assumes is below what a buffer gives there.

4 Result of P34
===============

The layout that the committed flow builds, at commit ac6332f:

* final stage: setup +2.0 ps, hold +2.2 ps, TNS 0, 0 wiring faults, 0
  antenna faults, 0 route violations; design area 217,511 um2;
* global route: no overflow on any layer (M2 to M7 at 4.6% to 15.4%); the
  worst 5 um bin takes 85% of its tracks;
* flat timing (Frame-Store Splicer Flat Timing, section 5.4): setup
  -32.8 ps at the slow corner, on paths inside the encoder's DCT alone;
  hold met in the functional mode at both corners, -2.2 ps at one register
  port input in shift mode at the fast corner; clk insertion 435 to 508 ps
  with 72.5 ps of skew, clk_axi 501 to 519 ps with 18.6 ps, at the slow
  corner;
* 190 port buffers, all in the final netlist; the same 6 sliver end vias
  removed.

The sign-off run with --only (slack, clocks, electrical, sdc, constrained,
exceptions, structure, crossings, grid, routing) ran on layout P33.7, not
on P34.  On P33.7 it passed structure, crossings, clocks, constrained,
exceptions, grid and routing, and electrical on all its items (the pending row for
the port buffers is gone); slack read setup -30.5 ps at 49 ends from
decoder 0's overrun status to the top's link register and hold -3.9 ps at
6 SRAM write data pins at the fast corner; sdc failed on the scan ports'
share of zero, which P34 changed.

5 Open
======

The ``vout_ready`` paths still have a window of only a few ps at the top:
their decoder path takes most of the cycle, and the top's 5% derates on its
500 ps clock latency take about 30 ps from each side.  The decoder's budget
for ``vout_ready`` is still not split with the top.  The runs above moved
setup and hold at these ports by 10 to 60 ps from changes elsewhere in the
layout, so one run's figure is not a margin.
