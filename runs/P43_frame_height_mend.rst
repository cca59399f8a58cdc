=============================================
P43: decoder frame height mend and its layout
=============================================

Runs P43.1 and P43.2 laid out the decoder again with the frame height mend
(dc6bd3e), and the top around it. The encoder's RTL and flow did not
change, so its layout of P41.4 was kept. Both layouts were built at 4
threads in one build folder. Figures are setup and hold in ps at the
router's final stage unless a line names flat timing (OpenSTA) or
sign-off.

1 Runs
======

The layouts are given in the following table.

=====  ==========================================  ==============  ==============
Run    Change                                      Decoder         Top
=====  ==========================================  ==============  ==============
P42.3  decoder of RTL 7f0c222 (before)             +0.1 / -0.3
P42.6  top of 562c5dc (before)                     as P42.3        +12.1 / +3.0
P43.1  RTL dc6bd3e                                 +0.2 / +1.0
P43.2  top around the decoder of P43.1             as P43.1        +8.2 / +3.0
=====  ==========================================  ==============  ==============

2 Decoder
=========

The mend adds each input's frame height, its refused step and the frame
start's last tag move to the window scan. Synthesis gave 63,435 cells
against 63,290, and the cells take 67.0% of the held outline's core at the
floorplan (66.7% before). The router's final stage reads +0.20 ps of setup
and +1.03 ps of hold, so the pending row of the decoder's hold (-0.27 ps
on P42.3) leaves the list. The whole sign-off of P43.1 (run S12) passed,
with setup +1.8 ps at SS on rd_ret_data[75] and hold +0.7 ps at FF.

The first whole run of S12 was started before the flow had written the
decoder's new GDS, and its LVS check compared the new database with the
GDS of P42.3 (1,457,069 shapes missing). It was stopped and run again once
the GDS was written.

3 Top
=====

The top's repair stage padded 265 partition pins with 274 buffers: 261 on
the encoder's video data inputs (vin1_data has 17 pins with two), one on
each sof and on three valid inputs, one on five of the encoder's scan_in
pins and one on scan_in[0] of decoder 0. Flat timing then read the
following (ps).

=====================================  ==============  ==============
Item                                   P42.6           P43.2
=====================================  ==============  ==============
Functional setup, slow corner          +10.0           +1.8
Functional hold, fast corner           +3.0            +3.1
Shift setup, slow corner               +137.3          +96.5
Shift hold, fast corner                +8.8            +8.6
Video inputs into the encoder, min     -21.0 to -21.4  -9.9 to -14.9
Encoder cfg_* minimum                  -17.6           -28.7
Encoder rst_n minimum                  +0.2            -23.6
Encoder scan_in maximum                239.7           249.9
Decoders' vout_ready minimum           -24.1 to -43.9  -32.4 to -35.6
Port groups and placements inside      157 of 157      157 of 157
clk insertion, slow corner             436.6 to 510.4  418.7 to 495.8
clk skew, slow corner                  73.8            77.1
=====================================  ==============  ==============

The tree stage now clocks the four decoders within 9 ps of each other
(mean arrivals 478.1 to 487.4 ps at the slow corner, against 470.4 to
503.5 ps on P42.6), and the top's own registers 20 ps to 30 ps before them
(457.2 ps). The worst functional setup path runs from vout3_ready to
decoder 3's egress registers, the placement clocked latest. The encoder's
cfg_height and cfg_width minimums are 1.3 ps inside their budget of -30
ps, and its rst_n minimum 1.4 ps inside -25 ps.

The top's whole sign-off of P43.2 (run S13) passed every check but the
static drop, which reads 2.21% on VDD against the top's 2% share at one
BUFx24 clock buffer that the tree stage placed in the channel between the
two SRAM macros of bank 0, pair 2 (run record S12 and S13).

4 Not done
==========

The layout was not changed for the static drop, since a new top layout
and its whole sign-off (229 minutes) did not fit in the time left.

Why the top's own registers came out 18 ps earlier than on P42.6, and
the decoders more evenly, was not examined. The encoder's budget minimums
that lie within 1.5 ps of their limits were not given more margin.
