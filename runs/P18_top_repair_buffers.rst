==================================================
P17 and P18: repair buffers held in the north
==================================================

1 Run
=====

P17 placed the top netlist of commit 6a3c9a4, with the register links, the
bank write data and the lost-input compare pipelined and ``clk_axi`` on the
divider's bypass cell, against the abstracts of P15 and P16.  It missed by
226.2 ps at nine ends, which the failing-path report gives under three
registers::

  slack    start                            end                                        distance
  -226.2   u_reg_block.cfg_tolerance[0]     g_link[0].u_link.relay_tolerance[0]/D      457 um
  -226.2   u_reg_block.cfg_tolerance[0]     g_link[1].u_link.relay_tolerance[0]/D      455 um
   -45.9   u_decoder3/clk                   scan_out[51]                               445 um

The worst path ran down the spine through repair inverters to a height of
290 um, then back up to an inverter at (574.8, 479.8) um in the register
block's region, and from there down to the relay register at 203 um, with
slews of 457 and 740 ps::

  rebuffer65231/Y (INVx13)         47.4 fF    25.7    14.6   339.7
  rebuffer17288/A (CKINVDCx16)               457.1   142.2   481.8
  rebuffer17288/Y (CKINVDCx16)     58.2 fF   115.2    69.4   551.2
  relay_tolerance[0]/D                       740.3   227.9   779.1

2 Cause
=======

Of the 3,699 members of the register block's placement group, 1,610 were
repair buffers.  Repair puts a new buffer into the group of the cell that
drives it, and the legalizer then moves the buffer into that group's region
in the north, away from the loads it was made for.

3 Fix
=====

The placement stage records the members of each group before placement and
takes every other cell out of the group before each legalization.  The same
netlist and abstracts gave the following figures.  P21 is the final run,
with the decoder netlist of commit 0e3edce.

======  =========  ==========  ============  ======================================
Run     WNS (ps)   TNS (ns)    Ends missed   Worst end
======  =========  ==========  ============  ======================================
P17     -226.2     -0.623      9             ``g_link[0].u_link.relay_tolerance[0]``
P18     +10.5      0.0         0             ``scan_out[42]``
P21     +16.7      0.0         0             ``scan_out[52]``
======  =========  ==========  ============  ======================================

The paths that missed in the stand-in run P12 all meet in P21, as the
following table shows.

================================  ==========  ==========
Path                              P12 (ps)    P21 (ps)
================================  ==========  ==========
bank write data to pair register  -156.0      +100.3
register block to decoder link    -73.6       +77.8
scan port to decoder 3            -64.1       +46.9
input progress lost flags         -99.1       +189.3
================================  ==========  ==========

4 Open points
=============

The worst ends are the scan outputs of decoders 2 and 3, at +16.7 to
+40 ps.  They are timed in the functional mode with the ingress budget
(290 ps outside the chip), and those decoders stand 300 to 450 um from the
south edge that holds the scan ports.  The placer put the bank arbiters and
request heads of the crossbar between bank rows 1 and 2, near the middle of
the store, rather than in the spine, and their paths meet with 60 ps.
Global routing left no overflow, and 0.5% of the die asks for more than
detailed routing can fill, at most 118% in the pair channels of bank 1 and
bank 2.  One slew violation (339 ps against 320 ps, on a cell that setup
repair rebuilt) is left for the repair after the clock tree.  Hold was not
checked.
