=======================
Floorplan and Placement
=======================

1 Layout
========

The splicer is laid out in two partition types and the top.  Data enters
at the west edge, is coded by the encoder, waits in the band store in the
middle of the die and leaves through the four decoders on the east edge.
The floorplan follows that flow.

.. image:: images/splicer_place.png
   :width: 640

The flow builds each level in four stages from its synthesized netlist:
floorplan, scan swap, power grid and placement.  Each stage saves a database
and a DEF, and make restarts from the stage whose inputs changed.  The top
is placed against the partitions' abstracts, which are written from their
placements.  Figures in this document come from placement with estimated
wires at the slow corner with 5% derates.  The SRAM macros have a typical
view only and are timed with 10% derates, so all figures are estimates.

2 Partitions
============

2.1 Outlines
------------

Each partition is a rectangle whose core holds the synthesized cells, taken
at the size of their scan twins, and its macros at the starting
utilization.  The core edges are rounded up to whole rows (0.27 um) and
sites (0.054 um), and a margin of 1.08 um separates the core from the die
edge for the pins.  The outlines of the netlists placed in P22 and P23 are
given in the following table.

=======  ==========  ===========  ===========  ======  ==============  ===============
Level    Cells       Macro area   Utilization  Aspect  Core (um)       Die (um)
=======  ==========  ===========  ===========  ======  ==============  ===============
decoder  9,586 um2   1,556 um2    64%          0.70    157.7 x 110.4   159.9 x 112.6
encoder  13,801 um2  7,780 um2    62%          1.00    186.6 x 186.6   188.8 x 188.7
=======  ==========  ===========  ===========  ======  ==============  ===============

The decoder's aspect ratio keeps four decoders and three channels under the
height of the band store.  The encoder is square, which leaves its west edge
long enough for the four input ports.

2.2 Decoder
-----------

The staging memory is written from the read returns at the west edge and
read by the lanes to the east.  Its macro stands flush with the south core
edge, 21.6 um in from the west core edge, and is mirrored so that its pins
face east into the lanes.  The strip to its west holds the return registers
beside their pins.  Routes and the write data cross the macro on M5 and M6.

2.3 Encoder
-----------

The four coefficient macros share one write word and one read select.
They stand in the middle of the south edge as two columns, 4 um apart in
height, whose pins face a common channel of 14 um.  The transform writes
into the channel from the west and the coder reads it from the east.

The slot buffer stands in the north-east corner, 21.6 um in from the east
core edge, with its pins facing east, where the write port registers sit
beside the ``wr_`` pins.  A place lower on the east side crowded the routes
(run P07).

2.4 Halos
---------

Rows are cut 2 um clear of every macro and partition on all sides, so no
cell is placed in that halo.

3 Top
=====

3.1 Arrangement
---------------

The encoder stands on the west edge, centred in height.  The band store
fills the middle as four bank rows, bank 0 to the south.  Each row holds
four mirrored pairs of 256x256 macros, pair 0 to the west where the write
data enters, with the pins of each pair facing the pair channel between
its two macros.  The two descriptor macros of a bank stand one above the
other at the east end of the row, facing the spine.  The spine is an open
strip of top logic between the store and the decoders.  The decoders are
stacked on the east edge, decoder 0 to the south, and bank k lies beside
decoder k on the same pitch.  A channel of 4.266 um of rows runs between
the decoders and the core's east edge.  Without it, every buffer on the
``vout`` ports' paths went round the decoders, through the 5.5 um channels
between them or into the spine, and the hold buffer on ``vout0_ready``
landed 90 um from its pin; with it, the top's routed timing met on those
ports (runs P32 and P33, in Clock Trees, Routing and Final Views, section
6).  The register block is held in a region of rows above the store, under
the register port pins.

3.2 Sizes
---------

Partitions are placed on a 0.96 um grid, the least common multiple of the
M4 to M9 pitches, so that their pins and straps fall on the top's tracks.
The sizes that set the die are given in the following table.

================  ===================  ==============================================
Item              Size                 Derivation
================  ===================  ==============================================
Edge margin       8.64 um              die edge to core
West channel      4.80 um              rows west of the encoder for the video ports' buffers
Write side        26.88 um             write port and the four bank write trunks, less the west channel
Pair channel      12.0 um              pair registers, hold buffers of 2 x 265 inputs
Pair gap          4.32 um              two 2 um halos back to back
Pair pitch        82.82 um             2 x 33.25 + 12.0 + 4.32
Store width       348.0 um             4 x 82.82 + 16.72 (descriptor macro)
Spine             56.16 um             arbiters, request FIFOs, read and return
East channel      4.266 um             rows east of the decoders, taken from the spine
Decoder pitch     118.08 um            112.59 decoder + 4.8 least channel, on grid
Decoder channel   5.49 um              plain, under the 12 um limit
Stack height      466.8 um             3 x 118.08 + 112.59
Register rows     22.08 um             twice the block's cell area over 348 um
Die               806.4 x 506.9 um     sum of the above with the encoder's 188.8 um
================  ===================  ==============================================

4 Pins
======

Pins are grouped by interface and spread evenly over their span of an
edge, one empty slot between groups, bus bits in ascending order from south
to north or from west to east.  The scan pins of a partition are spread
over one edge in chain order, ``scan_in[k]`` a quarter and ``scan_out[k]``
three quarters of the way across the k-th of equal shares of the edge,
between the other pins.  West and east pins alternate between M4 and M6,
north and south pins are on M5, and pins on one layer are at least
0.144 um (three tracks) apart.  The pin groups are given in the following
table.

=======  =====  ==========  ====================================================
Level    Edge   Span        Groups in order
=======  =====  ==========  ====================================================
decoder  west   whole edge  test and reset, ``rd_req_``, ``clk``, ``rd_ret_``,
                            ``sts_``, ``cfg_``, with the pins of the eight
                            chains spread over the edge
decoder  east   20 to 80%   ``vout_``
encoder  west   whole edge  ``vin0_`` to ``vin3_``
encoder  east   10 to 90%   ``wr_valid``, ``wr_desc``, ``wr_bank``,
                            ``wr_addr``, ``wr_data``
encoder  north  10 to 90%   ``cfg_``, ``sts_``, ``wr_row_``
encoder  south  whole edge  test and reset, ``clk``, with the pins of the
                            twelve chains spread over the edge
splicer  west   encoder     each ``vinN_`` pin level with the encoder's pin
splicer  east   decoders    each ``voutN_`` pin level with decoder N's pin
splicer  north  store       ``s_axi_`` write channels, ``axi_phase``,
                            ``s_axi_`` read channels
splicer  south  encoder     the encoder's scan range, each port under the
                            encoder's pin
splicer  south  spine       the scan ranges of decoders 0 to 3
splicer  south  store       the top's own chains, scan controls, clock and
                            resets
=======  =====  ==========  ====================================================

The floorplan finds each top port that is wired to a single partition pin,
so the scan ranges of the top's buses follow the netlist.  Every decoder
placement has the spine to its west, the register block to the north and
its scan ports under the spine, so one pin order serves all four.

5 Power grid
============

5.1 Partitions
--------------

The partitions carry rails on M1 and M2, straps on M5 (0.12 um, two per
5.4 um) and M6 (0.288 um, two per 5.4 um), and reach their macros' M4
supply bars from the M5 straps.  The M6 straps run to the die edge and are
the partitions' supply pins.

5.2 Top
-------

The top carries the same rails and M5 and M6 straps in its own rows, M7
straps of 0.544 um at 5.4 um spacing, and a mesh of 1.6 um straps on M8
and M9 that alternate VSS and VDD every 6 um.  The M7 straps land on the
partitions' M6 pins.  Vias above M6 use cut pitches of 0.078 um (M6 to M8)
and 0.114 um (M8 to M9), to keep the deck's cut spacing.

5.3 Bumps
---------

The top is fed from a checkerboard of bumps on a 36 um pitch, the first
centred at (18, 18) um, each 16 um wide and at least 10 um inside the die.
VDD bumps sit on a VDD strap of M9 (6 + 12k um) and VSS bumps between two
VSS straps (12k um).  The die of section 3.2 holds 308 bumps, 154 of each
net.  The top's supply pins are the M9 strap lengths under the pads, and
``tclsh flow/bumps.tcl WIDTH HEIGHT`` prints the same places as sources for
sign-off.

6 Scan
======

The flip-flops are swapped for their scan twins after the floorplan, with
the enable on ``scan_en``.  The reset synchronizers keep their plain
flip-flops, since the kit has no scan flip-flop with an asynchronous reset.

The chains are stitched on the timing-driven global placement, before
repair, so that their order follows the final places.  The flip-flop
nearest each ``scan_in`` pin starts its chain.  The flip-flop nearest each
``scan_out`` pin among those that reset clears ends its chain, so that
scan_out is known after reset in the functional mode.  Those flip-flops are
found by a four-state run of the netlist that holds the reset for 16 cycles
from an unknown start.  The ends are chosen before the starts, and no first
stage of a synchronizer starts or ends a chain.  Both ends stay near their
pins, so no scan port path crosses a partition.  The other flip-flops are shared out in equal
numbers among strips that run across the scan edge, taken in the order of
the chains' pins.  A chain runs out from the edge through the half of its
strip on the ``scan_in`` side, in bands eight rows deep that alternate in
direction, and back through the other half.  A buffer beside each
``scan_out`` pin drives the port.  The chains of the runs in section 8 are
given in the following table.

=======  =========  ======  ===========  =============  ====================
Level    Scan edge  Chains  Flip-flops   Longest chain  Ends from their pins
=======  =========  ======  ===========  =============  ====================
encoder  south      12      20,576       1,715          42.8 um at most
decoder  west       8       13,134       1,642          19.7 um at most
splicer  south      10      19,283       1,929          66.7 um at most
=======  =========  ======  ===========  =============  ====================

A chain holds at most 2,000 flip-flops.  The order of every chain is
written to ``scan_chains.txt`` beside the level's database, with the
distance of each end from its pin.

7 Placement
===========

Taps stand every 25 um in each row.  In the partitions the port registers
are then fixed beside their pins.  These are the registers whose D input a
port drives, or that drive a port, with at most one cell between them, for
every port but ``clk``, ``scan_en``, ``test_mode``, the scan ports and the
decoder's ``vout_ready``.  Each register and the cell between it and its
pin take the nearest free sites to the pin before global placement, so that
the rest of the logic is placed around them.  Repair sizes no fixed cell,
so they are freed for repair and fixed again after the last legalization,
which moves them by a few sites.

Placement is timing-driven with the functional constraints, at a target
density of 0.72 in the partitions and 0.60 at the top.  The placer's own
buffers are removed before repair (run P03), and repair does not buffer
against crosstalk, which sign-off does not time (run P05).  Repair puts a
new buffer into the placement group of its driver, so the buffers that it
adds are taken out of the register block's group before each legalization
(run P18).  Design repair, setup repair and detailed placement follow, and
a global route reports congestion.

8 Results
=========

The placed figures of the latest runs are given in the following table.
All three levels come from the netlists of commit aed8b90, and the top is
placed against the abstracts of P22 and P23.

=======  ======  =======  ===========  =========  ==========  ========  =====
Level    Run     Cells    Utilization  WNS (ps)   TNS (ns)    Overflow  SLVT
=======  ======  =======  ===========  =========  ==========  ========  =====
encoder  P22     86,867   64%          +10.3      0.0         0         6.6%
decoder  P23     62,315   66%          +36.9      0.0         0         11.0%
splicer  P24     104,703  56%          +22.2      0.0         0         3.1%
=======  ======  =======  ===========  =========  ==========  ========  =====

Cell counts leave out taps and macros.  The top's utilization counts its
macros and partitions.  The worst ends of the top are the scan outputs of
decoders 2 and 3, which are timed in the functional mode with the ingress
budget and lie 300 to 450 um from their pins.  Hold is not repaired before
the clock tree, and no level has been routed.
