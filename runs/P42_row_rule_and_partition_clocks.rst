=======================================================
P42: decoder row rule, partition clocks and port budgets
=======================================================

Runs P42.1 to P42.6 laid out the decoder again with the row rule mend
(7f0c222) and the top again with the encoder on a clock branch of its own.
Every layout was built at 4 threads in a build folder of its own. Figures
are setup and hold in ps at the router's final stage unless a line names
flat timing (OpenSTA) or sign-off.

1 Runs
======

The layouts are given in the following table. The encoder's RTL did not
change, and every run rebuilt its layout of P41.4 bit for bit (same DEF,
netlist, parasitics and GDS).

=====  ==========================================================  =============  =============
Run    Change                                                      Decoder        Top
=====  ==========================================================  =============  =============
P42.1  RTL 7f0c222                                                 +0.1 / -0.3
P42.2  vout_ready taken 25 ps late in the decoder's layout         -1.5 / +0.4
       (trial state, not kept)
P42.3  decoder hold aim 3 ps (5ed9cf5)                             +0.1 / -0.3
P42.4  encoder on a branch of its own, with the decoder of P42.2                  trial
       (trial state)
P42.5  as P42.4 with the decoder of P42.3                          as P42.3       +12.1 / +3.0
P42.6  top's port paths padded to the partitions' input budgets    as P42.3       +12.1 / +3.0
       (562c5dc)
=====  ==========================================================  =============  =============

2 Decoder
=========

The mend changes only the decoder's window scan, but synthesis gave 63,290
cells against 62,599, and the layout moved throughout. Sign-off's slack check
read P42.1 at +0.4 ps of setup and -0.5 ps of hold, on two return data
flops (rd_ret_data[137] and [58]) whose paths hold five BUFx4 hold buffers
and 19.5 ps of setup slack. The router read the same flops at +0.04 ps. At
a hold aim of 3 ps (P42.3) sign-off's slack check read +0.2 ps and +1.7 ps,
and the decoder's whole sign-off passed (run S10).

P42.2 tried to give the vout_ready paths room for flat timing inside the
decoder, by timing vout_ready 25 ps later than its budget in the layout.
The decoder's own vout_ready paths gained only 7 ps (+18.9 against +12.1 at
the budget), since their hold buffers sit on the same paths, while sign-off
read -0.9 ps of setup and -0.8 ps of hold on the port flops. It was not
kept.

3 Top
=====

3.1 Partition clocks
--------------------

Flat timing of P41.4 read the encoder's registers 47 ps after the top's and
21 ps after the decoders' at the slow corner. The encoder's own tree is
about 35 ps deeper than the decoder's, and the route stage had delayed the
partitions' one branch by two delay cells for the decoders' vout_ready
paths, which took five of the encoder's input minimums past their budgets.
The encoder now has a root buffer of its own. The tree stage delays it with
the partitions' branch, and the route stage moves only the decoders'.

In P42.5 the tree stage gave the partitions four delay cells and the route
stage one more to the decoders. Flat timing read the following means of the
registers' arrivals (ps, middle of early and late).

==========  =====  =====
Registers   Slow   Fast
==========  =====  =====
top         475.0  323.9
encoder     473.7  324.3
u_decoder0  470.4  317.1
u_decoder1  471.6  318.0
u_decoder2  501.0  336.2
u_decoder3  503.5  339.1
==========  =====  =====

Functional setup in flat timing rose from -15.1 ps (P41.4) to +10.0 ps at
the slow corner, and hold read +3.0 ps at the fast corner. The worst setup
path now lies inside the encoder. The encoder's configuration inputs came
to -17.6 ps of their -30 ps minimum, but its twelve video input groups came
32 ps before its mean against the minimum of -28 ps.

3.2 Video inputs
----------------

The top's own hold check times a partition pin against the partition's
timing view, which asks less than the partition's input minimum, and the
top's padding left partition pins alone. The repair stage now pads the
paths from the top's ports into a partition to its minimum, counted from an
estimate of the placement's mean (the late arrival at its clock pin and its
view's latest clock tree latency). On P42.5 the estimate read the video
inputs at -29.1 ps where flat timing read -32.0, and vout_ready up to 9 ps
later than flat timing. The padding keeps a margin of 10 ps, and pads only
paths with 60 ps of setup slack at the top, so that the vout_ready paths,
which flat timing reads about 30 ps below the top's own timing, get none.
A path that a register of the top launches is left alone, since its
minimum counts from that register.

A first trial of P42.6 took the view's latest latency for the mean. That
read the video inputs 5 ps earlier than flat timing, but the scan inputs 28
ps later, and would have put a buffer on eight of the encoder's scan inputs,
past their maximum of 260 ps (flat timing of P42.5 read 239.7 ps there). It
was stopped in the repair stage. With the middle of the view's latency,
P42.6 gave 327 of the 328 video input pins one BUFx2 each and no other pin
any. The estimate put the last one (vin1_data[38]) more than the margin
after the minimum.
Flat timing of P42.6 then read the following (ps).

=====================================  ==============  ==============
Item                                   P41.4           P42.6
=====================================  ==============  ==============
Functional setup, slow corner          -15.1           +10.0
Functional hold, fast corner           +4.4            +3.0
Video inputs into the encoder, min     -10.2 to -25.5  -21.1 to -21.3
Encoder cfg_* minimum                  -53.2           -17.6
Decoders' vout_ready minimum           -26.0 to -27.1  -24.1 to -43.9
Port groups and placements inside      152 of 157      157 of 157
clk insertion, slow corner             420.3 to 525.7  436.6 to 510.4
=====================================  ==============  ==============

The worst functional setup path lies inside the encoder's DCT, and the worst
hold path in the top's register block. The vout_ready minimum of decoder 2,
the placement that is clocked latest, is 1.1 ps inside its budget of -45
ps. It keeps the port buffer and the one hold buffer that repair gave it,
because its setup slack at the top (41 ps) is below the 60 ps that padding
keeps.

The shift mode's flat sessions read setup +137.3 ps and hold +22.0 ps at
slow, and +395.2 ps and +8.8 ps at fast, and flat timing's verdict is FLAT
PASS. The decoder's whole sign-off passed on P42.3 (run S10). The top's
whole sign-off of P42.6 (run S11) passed every check that it finished, and
was stopped in its routing check by the out-of-memory killer (run record
S10 and S11).

4 Not done
==========

Taking hold buffers out again on the top's extracted wires, where their
loads had hold to spare, was tried on P42.5. Destroying the buffer in the
database under the timer stopped the stage (STA-0104), and the script was
dropped, because P42.5 met flat setup without it. The decoders' placements
2 and 3 are clocked 30 ps after placements 0 and 1, which the tree stage's
one branch for all four did not balance. That was not examined further.
