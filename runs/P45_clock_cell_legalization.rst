==================================================
P45: legalization of the top's clock tree cells
==================================================

A whole sign-off of commit 6bbacfe (the top of P44.5) failed two items of
the top's clocks check, both at the typical corner:

  splicer:clocks:slew/func/TT: 64.049 ps (at most 60), u_band_store.u_bank1.u_pair2.macro_write_data[143]$_DFF_P_/CLK; 30 of 19290 pins over
  splicer:clocks:slew/shift/TT: 64.049 ps (at most 60), u_band_store.u_bank1.u_pair2.macro_write_data[143]$_DFF_P_/CLK; 30 of 19290 pins over

Run P45.1 lays out the top again with the change of commit f834251. The
partitions' layouts are unchanged. All layouts were built at 4 threads from
the committed files, P44.5 again from commit 6bbacfe in a build folder of
its own and P45.1 by the project's CI steps from a clean clone of commit
f834251. Figures are the router's final stage unless a line names the
sign-off.

1 Cause
=======

The clock-pin slews at the typical corner were read on the router's
extraction of each layout (``make clock-slew-splicer``, commit 59bb131).
On P44.5 the worst 30 pins read 62.1 ps, 2 ps under the sign-off's
figure, at the same registers: the write data registers of bank 1, pair 2,
all driven by clkbuf_leaf_379_clk_top_root from 66.4 to 67.5 um away.

The tree stage of P44.5 was run again up to the tree builder and stopped
there, to read the builder's own placement. The builder put ten clock cells
within 2 um of one spot at (434.4, 228.2) um, the north end of the pair
channel between x 428.3 and 440.3 um: the branch driver
clkbuf_8_55__f_clk_top_root and the leaf buffers clkbuf_leaf_373 to 381,
overlapping each other, beside their registers. The legalization after the
tree then held every cell that is not a tree cell, so the only free sites
lay far off, and it placed clkbuf_leaf_379 at (435.6, 137.7) um, at the
channel's south end, about 90 um from its spot.

2 Change
========

The legalization after the tree now holds only the cells that stand in a
blocked channel area (37,504 cells in P45.1), which the blockages would
otherwise push out. Every other cell may move aside, so the stacked tree
cells are placed beside their spot. The tree's cells are then held, as
before. The stage prints the count of tree cells and the farthest move of
one::

  tree cells legalized: 961, 37504 other cells held in blocked areas, the farthest moved 18.7 um (clkbuf_2_0_0__028623_)

3 Results
=========

=========================================  ==================  ==================
Item                                       P44.5               P45.1
=========================================  ==================  ==================
Router setup (ps)                          +8.44               +10.08
Router hold (ps)                           +15.07              +14.01
Route violations                           0                   0
Cell area (um2)                            218,010             218,006
Track usage, worst 5 um bin / 95th pct.    85% / 50%           83% / 48%
clkbuf_leaf_379 (um)                       (435.6, 137.7)      (434.5, 229.0)
Worst TT clock-pin slew, router (ps)       62.1                45.5
Pins over 60 ps, router                    30                  0
=========================================  ==================  ==================

In P45.1 the slowest clock pins are those of clkbuf_leaf_312 at the north
end of bank 1, pair 3, 42 to 45 um from their registers. The encoder's and
the decoder's GDS are byte for byte those of P44.5.

The sign-off runs on P45.1 are recorded in run record S19 to S21.
