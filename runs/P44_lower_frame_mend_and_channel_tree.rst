====================================================================
P44: decoder lower-frame mend, and the top's tree out of the channels
====================================================================

Runs P44.1 to P44.4 laid out the decoder again with the lower-frame mend
(de11bdf) and the top around it, with the top's clock tree kept out of the
channels between macros for the static drop of run S13. The encoder's RTL
did not change, and its layout from the flow of these runs is the same DEF
as before the flow changes, byte for byte. All layouts were built at 4
threads in one build folder on a new machine, from the committed files.
Figures are setup and hold in ps at the router's final stage unless a line
names flat timing or sign-off.

1 Runs
======

The layouts are given in the following table.

=====  ==================================================  ==============  ==============
Run    Change                                              Decoder         Top
=====  ==================================================  ==============  ==============
P43.1  decoder of RTL dc6bd3e (before)                     +0.2 / +1.0
P43.2  top of 697bb68 (before)                             as P43.1        +8.2 / +3.0
P44.1  RTL de11bdf, final stage's threshold swaps          +2.0 / +2.0
P44.2  tree built with the channels blocked (trial)        as P44.1        +3.4 / +2.4
P44.3  tree cells legalized in the blocked channels, held  as P44.1        +4.2 / +2.3
P44.4  encoder's branch one delay cell shorter             as P44.1        +4.0 / +2.3
P44.5  blockages 3 um past the channels' ends, two cells   as P44.1        +8.4 / +15.1
=====  ==================================================  ==============  ==============

2 Decoder
=========

The mend adds each input's height of the frame before, the lacked-row flag
and the lead limit to the window scan. Synthesis gave 65,330 cells against
63,435 (73,942 at eight lanes, against 75,019), and the floorplan check
finds 69.6% of the held outline's core used once placed. The routed repair left two return data inputs short of setup, as
its hold cells moved others::

  [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from 0.079 to -2.921.
  worst slack max -3.17

The paths are the padded input paths of rd_ret_data[93] and
rd_ret_data[141], with 8.9 and 9.2 ps of hold slack. The final stage now
swaps cells of every path short of 2 ps to a faster threshold, one cell a
path and round, where the worst hold stays at the hold aim or where it
already was (flow/eco.tcl). It swapped 19 cells and ended at +2.02 ps
setup and +2.01 ps hold. The swaps keep each cell's outline and pins, so
the routed wires and their parasitics stand.

3 Top
=====

3.1 Clock cells in the channels
-------------------------------

The top's power stage of P44 confirms the cause of the drop of S13. The
halo of macro_a cuts the M5 straps beside it, so in the channel of bank 0,
pair 2 the VSS strap at x 430.14 um has no via stack down to the rails and
the VDD strap at 430.33 um has 23 of 156. The rails in the channel are fed
through the stacks at x 435.5 and 435.7 um alone.

P44.2 created placement blockages over the 43 channels of 13 um or less
between macros while the tree was built. No tree cell lay in a channel when
the tree was built, but 51 did after the branch balance's legalization and
62 after the setup repair (4 BUFx16f among them): the legalizations after
the tree moved them into the channels' free rows. P44.3 legalizes the tree's cells at
once with the blockages in place and every other cell held. That left 15
cells in the channels' end rows after the setup repair, so the tree's cells
are then held as well. P44.3 and P44.4 end with no clock cell in a channel
at the tree stage and in the final layout.

3.2 Encoder's branch
--------------------

Flat timing of P44.3 passed (setup +1.98 ps at slow, hold +2.43 ps at fast),
but the port budget check failed on five of the encoder's input minimums:

  FAIL budget/encoder/cfg_width/minimum u_encoder earliest -44.2 ps below the minimum -30 ps of cfg_*
  FAIL budget/encoder/rst_n/minimum u_encoder earliest -43.4 ps below the minimum -25 ps of rst_n
  FAIL budget/encoder/scan_in/minimum u_encoder earliest -6.0 ps below the minimum 0 ps of scan_in*

The encoder's registers came 30 ps after the decoders' (slow corner, 521.6
to 552.4 ps against 483.9 to 517.6 ps), while its latest inputs lay 28 ps or
more inside their maximums. The encoder's output minimums do not depend on
its clock. P44.4 gives the encoder's own branch one delay cell (22.4 ps)
fewer than the partitions' branch. Flat timing then read the following
(ps, functional mode; the shift sessions of P44.3 were stopped unfinished).

=====================================  ==============  ==============
Item                                   P44.3           P44.4
=====================================  ==============  ==============
Functional setup, slow corner          +1.98           +6.83
Functional hold, fast corner           +2.43           +2.34
Encoder cfg_width minimum (-30)        -44.2           -30.4
Encoder cfg_height minimum (-30)       -39.4           -25.8
Encoder rst_n minimum (-25)            -43.4           -31.0
Encoder scan_in minimum (0)            -6.0            -0.8
Encoder scan_in maximum (260)          231.9           237.1
Encoder vin* data maximum (455)        421.4           409.7
Port groups and placements inside      152 of 157      154 of 157
=====================================  ==============  ==============

The cell moved the cfg_* and rst_n minimums by 12 to 14 ps, not the 22 ps
of its delay, and scan_in by 5 ps, since the top pads those port paths to
its own estimate of the encoder's mean: P44.3 put one buffer on each of
the 12 scan_in pins, P44.4 on 8 of them. The
three misses are listed in the pending list. A second cell off the
encoder's branch was not tried, because its top layout and the whole
sign-off after it did not fit in the time left.

3.3 Channel ends
----------------

The top's whole sign-off of P44.4 (run S16) read a static drop of 2.99% on
VDD and 3.99% on VSS, at tree cells in the first rows past the ends of the
pair channels, inside the macros' halo (run record S14 to S18). P44.5 draws
each blockage 3 um past the macros' ends, 1 um past the halo, and takes a
second delay cell off the encoder's branch. Its tree stage leaves no clock
cell in the blocked areas, the top's branch has 6 delay cells, the
decoders' 5 and the encoder's 2, and the top pads no partition pin. Flat
timing of its functional sessions read the following (ps).

=====================================  ==============  ==============
Item                                   P44.4           P44.5
=====================================  ==============  ==============
Functional setup, slow corner          +6.83           +9.99
Functional hold, fast corner           +2.34           +9.21
Encoder registers, slow corner         500.3 to 531.2  436.8 to 467.7
Decoder registers, slow corner         483.6 to 518.3  487.0 to 507.6
Encoder cfg_width minimum (-30)        -30.4           -1.9
Encoder rst_n minimum (-25)            -31.0           +13.1
Encoder scan_in minimum (0)            -0.8            +27.1
Encoder scan_in maximum (260)          237.1           256.7
Encoder vin* data maximum (455)        409.7           344.3
Port groups and placements inside      154 of 157      157 of 157
=====================================  ==============  ==============

The encoder's registers now come 50 ps before the decoders'. Its scan_in
maximum is the tightest budget, 3.3 ps inside. The shift sessions read
+184.1 ps of setup at slow and +9.21 ps of hold at fast, and flat timing of
P44.5 gives FLAT PASS in both modes at both corners.

The drop check of the sign-off was then run alone on P44.5 (``signoff run
--only ir``, 42 minutes). It read 1.74% on VDD at clkbuf_leaf_5_clk_top_root
(351.5, 346.4 um) and 1.64% on VSS at clkbuf_8_21__f_clk_top_root (351.1,
346.7 um), inside the top's 2% share, and failed only the two pending rows
of S16's drop, under which nothing fails any more::

  FAIL  ir           2 of 4 items passed, 2537 s
          fail pending/drop/VDD: nothing fails under the pending row splicer:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row splicer:ir:drop/VSS: remove the row

The worst points lie just past the blockages, 3.5 um beyond the macros'
ends. The drop maps are ``doc/images/splicer_ir_vdd_p44_5.png`` and
``doc/images/splicer_ir_vss_p44_5.png``. The rows have left the pending
list. The whole sign-off of P44.5 has not been run.

4 Not done
==========

The cause of the encoder's later arrival against P43.2 was not examined
beyond the figures above.
