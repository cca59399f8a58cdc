=====================================================
P39 to P41: shift hold, RTL mends and the top's tree
=====================================================

Runs P39 to P41 laid out every level again on a new machine, first from the
committed flow, then with the top's shift hold and die width mended, the RTL
mends of the decoder (07b4be2, 6574c3e) and of the encoder (4b4adb1,
530004c), and the register port constraints counted from clk's mean
arrival. Every layout was built at 4 threads in a build folder of its own.
Figures are setup and hold in ps at the router's final stage unless a line
names flat timing (OpenSTA) or sign-off.

1 Runs
======

The layouts are given in the following table.

=====  =========================================================  ============  ============  =============
Run    Change                                                     Encoder       Decoder       Top
=====  =========================================================  ============  ============  =============
P39.1  54e6040 rebuilt, east channel 4.26 um, register port       +1.6 / +1.7   +0.7 / +0.9   +9.3 / +2.5
       delays from clk's mean (b833b67)
P39.2  shift stage at the fast corner, short scan inputs and      as P39.1      as P39.1      +9.0 / +2.5
       clk_axi data pins padded (dfa5553)
P40    RTL 4b4adb1 and 6574c3e (dfa5553)                          -8.1 / -3.4   -0.2 / +1.7   +8.3 / +2.3
P41.1  RTL 530004c, a repair stage ahead of the shift stage       -0.2 / -0.6   -0.2 / +1.7   -9.8 / +12.3
       (4838132)
P41.2  every branch balanced again on routed wires, hold          -0.2 / -0.6   +0.5 / +1.7   -24.1 / +6.2
       buffers traded (uncommitted trial state)
P41.3  only the partitions' branch balanced, on global routes     as P41.2      as P41.2      -29.9 / +4.0
       (uncommitted trial state)
P41.4  no tree delayed for hold at the tree stage (b319bbc)       as P41.2      as P41.2      +9.3 / +5.7
=====  =========================================================  ============  ============  =============

P41.4 is the layout that the flow builds. P39.1 rebuilt the partitions of
P38.9 with the same figures, so the flow repeats on the new machine.

2 Top
=====

2.1 Die width
-------------

The decoder's abstract spans 159.894 um, and the top's floorplan rounds the
die width up to its 0.96 um grid. The east channel of 4.32 um took the die
to 807.36 um. As a floor of 4.26 um the channel comes out 4.266 um, and the
die is 806.40 x 506.88 um again (P39.1 and every run after it).

2.2 Shift hold
--------------

With only the fast corner loaded, the shift stage read -19.3 ps before
repair and -11.1 ps after it, on scan inputs and data pins of clk_axi's
registers, which the shift mode clocks 56 ps after the top's branch through
the divider's bypass. Repair stopped there (RSZ-0064). Buffers of their own
on the seven short scan inputs and the one short data pin took the stage to
+8.9 ps (P39.2). Flat timing of the final layout still read -6.6 ps:

.. code-block:: text

   Startpoint: u_reg_block.cfg_win_y0[3]$_DFF_P_
   Endpoint: u_reg_block.s_axi_rdata[28]$_DFFE_PP_  (SI)
     37.81  340.65 v u_reg_block.cfg_win_y0[3]$_DFF_P_/QN
                                  -6.64   slack (VIOLATED)

The router read the same path at -6.2 ps on the final database and at
+24.6 ps on the shift stage's, where the launch register's clock-to-output
was 57.5 ps. The final stage's functional repair had taken load off that
register. The shift stage now follows a repair stage, which holds the hold
padding and routed repair that the final stage held before, so nothing
changes the scan paths after their shift repair (P41).

2.3 The partitions' branch
--------------------------

In P41.1 the four vout_ready paths missed setup by 7.9 to 9.8 ps. The
register nearest the top's mean came 19 ps later against the decoders'
clock pins than in P40, while the tree stage had balanced the branches to
within a few ps on estimated wires:

.. code-block:: text

   508.00 ^ u_band_store.u_crossbar.u_write.write_data[17]$_DFF_P_/CLK
   850.91 v u_decoder0/vout_ready (decoder)
   974.85 ^ u_decoder0/clk (decoder)
    -8.98   slack (VIOLATED)

Balancing every branch again on the routed wires (P41.2) moved the top's
branch too, by one delay cell of 21 ps, and the top's paths into the
divider's toggle flop then missed by 24 ps. The route stage now measures
the top's and the partitions' means on global routes, ahead of hold repair,
and moves only the partitions' branch by whole delay cells.

In P41.3 the tree builder reported that it had built a tree up to 163 ps
later than it could, to spare hold buffers on paths into it (CTS-0957). That
was clk_axi's tree, and the branch balance then delayed the top's and the
partitions' branches by 14 and 9 delay cells, to a mean of 684 ps against
the insertion limit of 646 ps. The tree stage now builds no tree later for
hold. In P41.4 the tree stage balanced the top, the divider and the
partitions at 485.5, 481.5 and 471.6 ps, and on global routes the top's
mean was 517.1 ps against the partitions' 477.7 ps, so the partitions'
branch got two delay cells. The vout_ready paths then held setup at the
router and at the top's sign-off (+4.0 ps, run S09). Flat timing of P41.4,
however, read the partitions' registers up to 45 ps after the top's, and
missed setup by 15.1 ps on the same ports, counted from the chip's mean,
while five of the encoder's input minimums were exceeded (Flat Timing,
section 5.2). The two cells follow the latency that the partitions' timing
views give, and one cell fewer would have served flat timing better. That
layout was not built.

3 Partitions
============

The RTL mends moved the partitions' layouts. In P40 the encoder's video
inputs missed setup by up to 8.1 ps at the router and 7.1 ps at sign-off,
behind six hold buffers each. Repair had chosen BUFx4 for most of them,
which at the slow corner takes about 11 ps more than BUFx2 for the same
delay at the fast corner. The repair stage now swaps such buffers for BUFx2
on paths short of setup while each endpoint keeps its hold aim (60 in the
encoder, 88 in the decoder). Sign-off then read the following on the same
layouts.

=========  =====================  =====================
Level      Before the swap        After the swap
=========  =====================  =====================
encoder    -0.6 / +1.1 (P41.1)    +1.8 / +1.1 (P41.2)
decoder    +1.6 / +0.7 (P40)      +5.0 / +0.7 (P41.2)
=========  =====================  =====================

The encoder's final stage still reads -0.2 ps of setup and -0.6 ps of hold
on two write data outputs, which sign-off reads as met.

4 Not done
==========

Balancing the partitions' branch on global routes depends on the drift
between global and detailed routes, which was not measured apart. The
trade of hold buffers was only run with BUFx3 and BUFx4 of the RVT flavour.
