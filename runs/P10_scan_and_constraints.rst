======================================================
P10 and P11: runs stopped by scan size and constraints
======================================================

1 Scan chains over 2,000
========================

At commit 3984109 the encoder stopped after its power grid.  The scan
stitch found more flip-flops than eight chains of 2,000 hold::

  Error: place.tcl, 23 scan: 20524 flip-flops need chains of 2566, over 2000

The top has the same fault with 17,385 flip-flops in its own eight chains.
The decoder fits, with 13,083 flip-flops in chains of at most 1,636.  The
chain counts that the scan limit needs are given in the following table.

=======  ===========  ===========  ===================
Level    Flip-flops   Chains now   Chains of 2,000 max
=======  ===========  ===========  ===================
encoder  20,524       8            11
splicer  17,385       8            9
decoder  13,083       8            7
=======  ===========  ===========  ===================

The scan ranges of the encoder and of the top's own chains must grow
before these levels place through make.  P08 and P12 were placed with the
limit raised to 2,600 in a copy of the settings, and their figures stand
only for judging the floorplan.

2 Top constraints
=================

The top stopped at its floorplan, because its functional constraints name
a clock pin that the netlist does not have::

  [ERROR STA-7606] create_generated_clock: it names no pin.
  Error: splicer_func.sdc, 16 STA-7606

The bypass select of ``clock_divider`` is synthesized into an unnamed
cell.  P12 used a copy of the constraints with ``clk_axi`` on the toggle
flip-flop's output instead.

In P12 the worst ends are the five AXI handshake outputs, at up to
-613 ps, reached from ``axi_rst_n`` through the synchronizer's reset arc.
The bound on the reset ports covers every path from them, not only the
wire to the synchronizers.  The AXI input paths of the register block miss
by 230 to 370 ps under the copied clock, which may itself be the cause,
and were not judged further.

3 Top paths left for the floorplan
==================================

The remaining top misses in P12 are listed below.

================================  ==========  =========  ================
Path                              Slack (ps)  Distance   Note
================================  ==========  =========  ================
bank write data to pair register  -156.0      309 um     across a bank row
register block to decoder link    -73.6       552 um     north to south
scan port to decoder 3            -64.1       444 um     south to north
``u_progress.in_lost``            -99.1       21 um      logic, 631 ps
================================  ==========  =========  ================

Scan ports are timed with the ingress budget in the functional mode.
