.. ============================================================================
.. synthesis.rst : first full-size synthesis of the three levels
.. ============================================================================

=====================
Synthesis of 9f787f4
=====================

1. Run
======

All three levels were synthesized at full size by ``make synth`` in a clean
checkout of commit 9f787f4, at the slow corner, with LVT, RVT and SLVT cells
offered together and every register kept under its source name. The top was
built with the encoder and the decoders as black boxes. Each level took under
a minute on 8 threads.

2. Cell counts
==============

The following table gives the size of each netlist. Standard cells exclude the
SRAM macros and the partition instances. Cell area is taken from the cell
LEF. The slack is the synthesis estimate of the layout, at 714 ps.

=========  ========  =========  ==========  =========  =================  ============
Level      Standard  Registers  SLVT share  Cell area  Macros             Estimate
           cells                            (um2)
=========  ========  =========  ==========  =========  =================  ============
encoder    81,774    20,524     5.9%        12,338     5 x 64x256         met, 0 ps
decoder    58,924    13,138     7.2%        8,598      1 x 64x256         met, 1 ps
splicer    42,461    17,391     0.4%        7,160      32 x 256x256,      not valid
                                                       8 x 128x64,
                                                       5 partitions
=========  ========  =========  ==========  =========  =================  ============

The encoder, the four decoder copies and the top come to 359,931 standard
cells, 9% over the estimate of about 330,000. Every level is under the ceiling
of its locked limits (120,000 for a partition, 60,000 for the top), and the
SLVT share is well under the 35% limit.

3. Port budgets in the estimate
===============================

The first encoder run missed the clock by 72 ps, and its latest path ended at
an output port::

    Note: [FLOW-040] 86630 cells, 20956 of them registers, area 20488.8;
    the clock of 714 ps is missed by 72 ps
    Note: [FLOW-046] the latest path runs from u_write_port.wr_data[161]
    to wr_data[161]

The port delays of the SDC count from the mean clock arrival at the registers,
but the estimate also charged the depth of the future clock tree to every port
path, so a register at the pin lost the tree's latency twice. The synthesis
script now leaves the tree out of the estimate. The following table compares
the two encoder runs, made minutes apart on the working tree of that time,
before the RTL of 9f787f4.

==============================  ==========  ==========
Encoder                         Before      After
==============================  ==========  ==========
Cells                           86,630      85,754
Estimate at 714 ps              -72 ps      +1 ps
Latest path                     output      register
                                port        to register
==============================  ==========  ==========

4. Open points
==============

* The top's estimate is not valid. The generated clock clk_axi is defined on
  the output of the divider's bypass cell (``u_clock_reset.u_divider.u_bypass``),
  which the RTL does not yet instantiate, so the register block was timed as
  if on clk. Synthesis reports this as a constraint it could not apply.
* At the top, paths into and out of the partitions use the black-box guesses
  of synthesis until the partitions' timing views are read.
* The ideal-clock slacks of the reports (-206 ps encoder, -139 ps decoder) are
  before repair and without the estimate's wire and buffer model. None of the
  levels has yet been timed after placement.
* The encoder has 20,524 flops, which need at least 11 chains of 2,000. With
  the 8 scan ports of this commit the encoder does not place.

5. Top with clk_axi
===================

From commit 1d9dcf6 the clock divider instantiates its bypass as the kit cell
``u_bypass``, and the top was synthesized again at commit b88269b with
clk_axi defined. The following table compares the top before and after.

==============================  ==========  ==========
Top                             9f787f4     b88269b
==============================  ==========  ==========
Standard cells                  42,461      46,434
Registers                       17,391      19,288
Estimate at 714 ps              not valid   +3 ps
Latest path                     s_axi port  request FIFO
                                to register to arbiter
==============================  ==========  ==========

The scan buses were resized in the same interval (top 10 chains, encoder 12,
decoder 8), and all three levels now place.

6. Netlists placed at aed8b90
=============================

The netlists of placement runs P22 to P24 were synthesized from commit
aed8b90, after the encoder's ingress hand-over, the decoder's four lanes, its
scan limit and its row-rule changes. The following table gives their sizes.

=========  ========  =========  ==========  =========  ============
Level      Standard  Registers  SLVT share  Cell area  Estimate
           cells                            (um2)      at 714 ps
=========  ========  =========  ==========  =========  ============
encoder    81,303    20,576     5.5%        12,301     met, +1 ps
decoder    59,195    13,134     6.7%        8,628      met, +3 ps
splicer    46,434    19,288     0.4%        7,808      met, +3 ps
=========  ========  =========  ==========  =========  ============

The encoder, four decoders and the top come to 364,517 standard cells, 10%
over the estimate of about 330,000 and under every level's ceiling.
