===============================================
P37: the top's clock tree, ports, grid and hold
===============================================

Run P37 took the top of release R1 (layout of P36.7) through six layouts,
each from its floorplan or clock tree to its final stage at 4 threads. The
partitions were left as in R1, and their final DEFs came out byte for byte
equal to R1's. Figures are the router's final stage unless a line names
flat timing, which here is the router's hierarchical session of
``make flat-timing`` on the final netlists and parasitics.

The runs are given in the following table.

======  ==============================================================  ==========  =========  ==========
Run     Change                                                          Setup (ps)  Hold (ps)  clk latest
======  ==============================================================  ==========  =========  ==========
R1      release 1.0, layout of P36.7                                    -6.4        +5.6       691.2
P37.1   clock branches from their own latency, partition pins as        -30.3       +3.0       533.2
        logic for port buffers, no top padding into partitions,
        repeaters on wires over 200 um
P37.2   P37.1 and a west channel of rows beside the encoder             +5.0        +2.6       483.0
P37.3   P37.2 and the new top grid                                      -8.5        +2.2       513.3
P37.4   P37.3 and SLVT port buffers                                     +9.2        +2.5       573.6
P37.5   P37.4 and a shift-stage hold aim of 15 ps                       +0.3        +2.5       573.6
P37.6   P37.5 with the write side 3.84 um narrower                      +10.1       +7.4       489.6
======  ==============================================================  ==========  =========  ==========

The last column is the latest clk arrival at a top register, with the late
derate, at the slow corner. P37.6 is the layout that the flow builds. It
takes the west channel of section 2 from the channel between the encoder
and the band store, since P37.2 to P37.5, at 810.24 um, were 4.8 um wider
than the outline that the locked die area goal holds (806.4 x 506.88 um,
408,749 um2).

1 Clock tree of clk
===================

1.1 Cause
---------

Each of the three branches that leave the clock port (the top's
registers, the partitions' clock pins and the clk_axi divider) has a root
buffer, and the tree stage delayed branches until their registers met on
average. R1's tree stage balanced the divider first and the partitions
second, each in passes that delayed whichever side was early at that pass::

  divider clock pass 1: mean lead -142.8 ps      top delayed by 10 cells
  divider clock pass 2: mean lead 68.6 ps        divider delayed by 3 cells
  block clock pass 1: mean lead 135.1 ps         partitions delayed by 9 cells
  block clock pass 2: mean lead -55.2 ps         top delayed by 3 more cells

After the overshoots the top carried 13 delay cells (about 290 ps), the
partitions 9 and the divider 3, where the divider, the latest branch on its
own, needed the top to be delayed by about 7 cells and the partitions by
3. The last pass also left the clk_axi registers some 45 ps ahead of
clk's.

1.2 Fix
-------

The tree stage now measures each branch's own latency, which is its mean
register arrival less the delay of its chain, takes the latest branch as
the aim, and sets every other chain to the number of cells that makes up
the difference, adding or removing cells as the passes go. The latest
branch gets no delay.

1.3 Result
----------

The following table gives flat timing's clock figures of R1 and P37.6 at
the slow corner, with insertion taken as the middle of the early and late
arrival at each sink (router's session, as in R1).

==============================  ==============  ==============
Figure                          R1              P37.6
==============================  ==============  ==============
delay cells top / block / div   13 / 9 / 3      4 / 1 / 0
clk insertion, min to max       577.1 to 650.5  412.5 to 464.5
clk latest late arrival         691.2           498.4
clk skew                        73.4            52.1
clk_axi insertion, min to max   559.2 to 577.4  473.4 to 493.6
clk at the fast corner          383.4 to 441.3  272.7 to 326.4
==============================  ==============  ==============

clk insertion is 464.5 ps against the cap of 646 ps and the aim of about
600 ps. The divider's branch sets the latency. Its own latency varied from
470 ps in P37.2 to 532 ps in P37.4 and 476 ps in P37.6 with the clk_axi
tree, which the tree builder made 7 or 8 levels deep for the same 1,090
registers.

In the shift mode the router's session gave clk from 145.9 ps. That sink
is the divider's toggle flop, which hangs on the divider's early branch on
purpose and was left out only in the functional mode, as clk_axi's source.
Flat timing now names it and leaves it out in both modes, and gives the
shift mode 412.5 to 496.0 ps (skew 83.5 ps) at the slow corner, where R1
read 198.3 to 650.5 ps (skew 452.2 ps).

2 Setup of the video inputs
===========================

2.1 Cause
---------

R1's worst top paths ran from vin1_data[77] and its neighbours into the
encoder at -6.4 ps (router) and -7.2 ps (sign-off), with a top leg of
156 ps over a port pin that lies 8.64 um from the encoder's pin. The
encoder stood at the core's west edge, so no row lay between the west pins
and the encoder. Every buffer on those nets, the hold pads and the
repair's load buffers alike, was legalized into rows above, below or east
of the encoder, and the wire ran there and back, 16.3 fF out and 18.4 fF
back in the router's final stage.

The two hold pads came from the top's padding of port paths, whose
endpoint list took every endpoint within four levels of an input port,
partition pins included. In R1's final layout that pin's hold slack at the
fast corner was 85.1 ps with the pads, whose delay there was 30.7 ps. The
encoder's budget already takes the top's earliest arrival (specification,
section 10.1), so the hold of these paths belongs to the encoder's own
input flops.

2.2 Fix
-------

* A west channel of 4.80 um of rows lies between the core's edge and the
  encoder, which moves east by that much. From P37.6 the channel between
  the encoder and the band store is 3.84 um narrower, and the die is
  806.40 um wide.
* A partition pin counts as logic for the port buffers, so every video
  input has a buffer at its pin, in the channel.
* The top's hold padding leaves out partition pins.

P37.1 had the last two changes without the channel: the buffer at the pin
was legalized far off, the path took 8 buffers and 190 ps, and it missed by
30.3 ps. With the channel, no video input is among the top's 20 worst
paths. The crossbar return registers, -3.2 ps in R1, read +9.6 ps in P37.5
and are not among the top's 20 worst paths of clk in P37.6 (+24.1 ps or
better).

3 Flat setup
============

Flat timing of R1 and of P37.6 reads -12.5 ps inside the encoder's DCT row
stage (diff_q[3][1] to odd_a[1][3][16]), where the encoder's final stage
reads the same path at +11.5 ps. The paths agree cell by cell up to the
last full adder. The router's hierarchical session times FAx1's CI to SN
arc at 66.5 ps; OpenSTA on the same netlists, parasitics, libraries and
constraints, and the router on the encoder alone, take CI to CON to SN at
42.6 ps. OpenSTA's flat session reads that path at +11.65 ps and the whole
design's worst setup path at +2.64 ps on R1's layouts. Clock slew and
latency at the encoder's pin and pessimism removal on the shared top
branch add nothing to the gap: the removal is 61.6 ps in flat timing, the
encoder's clock buffers below its first agree with the encoder's own
reading to 0.1 ps, and the first, 5.6 ps slower in flat timing, lies on
the path that launch and capture share. The encoder's
constraints and repair aim stay as they are. Flat timing now runs its
sessions in OpenSTA, and on P37.6 it reads +8.7 ps setup and +14.4 ps hold
at the slow corner.

axi_phase, -10.6 ps in R1's flat timing, is no longer among the 25 worst
setup paths of P37.5 (+1.8 ps or better), since the divider's branch now
sets the latency and the top's registers no longer lie 45 ps after
clk_axi's.

4 Static drop
=============

4.1 Cause
---------

R1's sign-off dropped VDD by 2.15% (15 mV) at decoder 0 and VSS by 1.44%
against the top's share of 2%. The drop map of R1
(``doc/images/splicer_ir_vdd_r1.png``, written by ``scripts/ir_map.py``)
shows the four decoders' feed points as the worst, 2.03 to 2.15%, and the
top's own cells under 1.4%. Two places pinched the current:

* Each VDD bump pad covered one 1.6 um M9 strap of its net and each VSS
  pad two, since every pad is centred on a VDD strap. This is the whole
  difference between the two rails.
* The decoders took their whole current (61 mA each) through M7 straps
  10.8 um apart, 15 over each decoder, with up to 1.2 mA in one V6 array.

4.2 Fix
-------

* M8 and M9 straps are 2.0 um wide (the layer's widest) at 4 um steps,
  VDD on 4 + 8k um and VSS on 8k um, so that every pad covers two straps
  of its own net. Sign-off's sources follow the new straps.
* Over the partitions the M7 straps come at 5.4 um per net, twice the
  mesh's density, joined to M8 above and to the partitions' M6 below.

The top's whole run of P37.6 (run S07) gives the drops of the following
table, in percent of 0.7 V, against the top's share of 2%.

==================================  ==========  ==========  ==========  ==========
Point                               R1 VDD      R1 VSS      S07 VDD     S07 VSS
==================================  ==========  ==========  ==========  ==========
worst of the top                    2.15        1.44        1.48        1.66
feed point of decoder 0             2.15        n/a         0.75        0.72
feed points of the four decoders    2.03-2.15   n/a         0.66-0.75   0.70-0.76
feed point of the encoder           1.79        n/a         0.79        0.76
==================================  ==========  ==========  ==========  ==========

The worst points now lie on clock buffers in the band store
(clkbuf_2_0_0_clk_block_root for VDD, clkbuf_7_17__f_clk_top_root for VSS).
The drop maps of S07 are ``doc/images/splicer_ir_vdd.png`` and
``doc/images/splicer_ir_vss.png`` (``make ir-map``); R1's VSS figures at the
partitions were not read out.

5 Electrical
============

R1's sign-off failed the slew limit at u_decoder1/test_mode (0.452 ns
against 0.32 ns) and at a repair buffer on the same net, and found
vout0_ready to vout3_ready without a port buffer. test_mode is held by case
analysis in both modes, so the router's repair saw no slew on it, and its
routed wire to the decoders ran longer than estimated. The port buffering
skipped partition pins.

The top's repair now puts repeaters on every wire over 200 um, which gives
test_mode a chain of 10 buffers. Timed without case analysis in P37.1,
test_mode reached the decoders' pins with 112 ps of slew at most, scan_en
with 61 ps and rst_n with 37 ps. vout_ready has a port
buffer, SLVT since P37.4 because the RVT buffer took 42 ps of its 65 ps top
leg. The top's whole run of P37.6 (run S07) passes the electrical check in
both modes at every corner: the worst slew at SS is 0.157 ns (at the clock
select's B2 pin, against 0.32 ns), and no port meets logic without a
buffer.

6 Shift-mode hold after the final stage
=======================================

Flat timing of P37.4 missed hold in the shift mode by 9.4 ps at the fast
corner, on a scan path from the top's branch into a clk_axi register
(cfg_tolerance[5] to tolerance[3]/SI), where the shift stage had left
+2.4 ps. The final stage's functional repair, which follows the shift
stage, moved it by 11.7 ps. The shift stage now aims at 15 ps. In P37.5
flat hold met at +2.5 ps in both modes, and in P37.6 at +1.0 ps
(functional) and +0.8 ps (shift) at the fast corner. In P37.5 the higher
aim also put a hold buffer on vout2_ready, whose setup fell from +9.2 to
+0.3 ps; P37.6 has none there.

7 Partition budgets
===================

Flat timing of P37.6 puts several earliest arrivals below the partitions'
minimum budgets, which were derived from run P34's tree. The worst of each
group are given in the following table, in ps from each placement's mean
clock arrival at the fast corner (``scripts/port_budgets.py``).

=====================  ===========  ========  =======
Ports                  Placement    Arrival   Minimum
=====================  ===========  ========  =======
decoder rd_ret_data    u_decoder1   -40.1     -18
decoder cfg_in_tag     u_decoder0   -36.9     -18
decoder rst_n          u_decoder1   -29.7     -3
decoder scan_in        u_decoder0   -17.4     -4
decoder vout_ready     u_decoder1   -38.8     -30
encoder cfg_store_ready  u_encoder  -19.0     -18
encoder rst_n          u_encoder    -12.7     +3
encoder vin2_data      u_encoder    -9.1      +2
=====================  ===========  ========  =======

The misses reach 26.7 ps (decoder rst_n), as in R1 (26.4 ps). The tree is
balanced at the slow corner, and at the fast corner the partitions' own
trees shorten less than the top's, so the top's launch comes earlier
against the partitions' mean there. Flat hold meets, at +5.7 ps in both modes at the fast corner in OpenSTA,
so the partitions' own hold margins still cover these arrivals, but with
little room. The budgets
are to be derived again from this tree and the partitions laid out to them,
which this run did not do. The item stays in the pending list.

8 Not run or not closed
=======================

* The partitions were not laid out again.
* The clk_axi tree's depth was not steered, so the divider's branch, and
  with it every clk sink, moved by 60 ps between P37.2 and P37.4.
