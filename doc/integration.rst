========================================
Frame-Store Splicer Integration Notes
========================================

1. Placement in the Chip
========================

The splicer is a hard block of 806.4 x 506.9 um, the die of the latest
placement (run P24). It is placed four times in the 16-port chip. Each placement takes four inputs from video
input blocks on its west edge and drives four display output blocks on its
east edge. The pin sides are given in the following table.

=====  =================================================================
Edge   Ports
=====  =================================================================
west   vin0 to vin3
east   vout0 to vout3
north  s_axi, axi_phase
south  clk, core_rst_n, axi_rst_n, scan_en, test_mode, scan_in, scan_out
=====  =================================================================

The pin order within each edge is delivered with the abstract.

2. Clock
========

clk is the only clock input. It must come from the root that also feeds the
video input and output blocks, because the ports are timed with 290 ps (west)
and 320 ps (east) of external delay on that clock without any margin for
skew between blocks. Inside the block the insertion delay from the clk pin is
at most 646 ps to every flop and macro clock pin and at most 765 ps to the
clk_axi flops, with 120 ps of skew within each clock. The chip's tree should
balance the splicer's clk pin against the I/O blocks with those figures.

clk_axi is made inside the block by dividing clk by 2, and it is not a port.
The AXI master must run on clk and move its AXI signals only at the clk edges
where clk_axi rises, which are the edges at which axi_phase, sampled just
before the edge, is 0. axi_phase is timed on clk with an external delay of
320 ps. The AXI ports have 785 ps of external delay in a 1,428 ps clk_axi
cycle.

The external delays of all ports and the legs inside the block are derived
in the Frame-Store Splicer Specification, section 10.

3. Resets
=========

core_rst_n and axi_rst_n are active low and may be asserted asynchronously.
Each must be held low for at least 16 clk cycles with clk running. Release is
synchronized inside the block. Asserting both together sets the phase of
clk_axi as the first of them is released, so at power-up both must be
asserted together. A reset of one alone leaves the phase of clk_axi
unchanged, so the AXI master can keep its own phase across a core reset.

The AXI port stops accepting at the third clk_axi edge after axi_rst_n falls.
An access whose handshake falls on one of the first two clk_axi edges gets
no response, so the master must treat every access open at the reset as
lost. The port is ready again 13 or 14 clk cycles after axi_rst_n is
released. After core_rst_n is released the inputs stay not ready for at least
139 clk cycles while the block clears its store, and each input then waits
for a beat with sof.

In scan, test_mode = 1 bypasses the reset synchronizers and makes clk_axi
equal to clk. test_mode must be 0 in functional operation.

4. Power
========

The block has one supply pair, VDD and VSS. Its top-level grid is on M8 and
M9, and it must be fed at the M9 supply points that the block's power grid
script states, which are also the sources of its static IR analysis. The block
uses M1 to M7 for signals and M8 and M9 for power, so chip signals should not
be routed over it. The static drop allowed for
the block is 3% per rail, of which the block's own top level uses 2% and each
partition 1%. The chip grid's drop up to the supply points comes on top of
that and is the chip's own budget.

5. Hand-off Views
=================

The views delivered for each placement are given in the following table.
They are all built by the repository's Makefile from one clean run.

=======  =============================================================
View     Contents
=======  =============================================================
GDS      top level with the partitions and macros merged
LEF      abstract of the top with pins, obstructions and supply points
Liberty  timing models of the top at the slow and fast corners
netlist  Verilog of the top and each partition, after the last ECO
SPEF     extracted parasitics of the top and each partition
SDC      constraints of the func and shift modes
budgets  partition I/O budgets and pin orders
report   insertion delay, skew, read latency, timing and IR results
=======  =============================================================

The macro timing and power in these views rest on the abstract macro models
of the kit, which have one typical corner, so figures that depend on them
are estimates.
