========================================
Frame-Store Splicer Integration Notes
========================================

1. Block
========

The splicer is a hard block in ASAP7 with a core clock of 714 ps. It is
placed four times in the 16-port chip. Each placement takes four inputs from
video input blocks on its west edge, drives four display output blocks on its
east edge and is configured through an AXI4-Lite port on its north edge. The
die of run R1 is 805.440 x 506.880 um.

The ports are placed by interface on the edges given in the following table.
The pin counts are those of the final layout of run R1.

=====  ======================================================================  ====
Edge   Ports                                                                   Pins
=====  ======================================================================  ====
west   vin0 to vin3                                                            332
east   vout0 to vout3                                                          332
north  s_axi, axi_phase                                                        107
south  clk, core_rst_n, axi_rst_n, scan_en, test_mode, scan_in, scan_out       113
=====  ======================================================================  ====

The order, offset and layer of every pin on each edge, of the top and of
both partitions, are given in the Frame-Store Splicer Pin Order. Ports,
registers and protocols are specified in the Frame-Store Splicer Interface.

The block contains one encoder partition and four placements of one decoder
partition. Their places in the top's layout of run R1 are given in the
following table, as lower-left corners of the partition dies.

==========  =========  ==================  ===========  =================
Instance    Partition  Origin (um)         Orientation  Die (um)
==========  =========  ==================  ===========  =================
u_encoder   encoder    (8.640, 159.360)    N            188.784 x 188.730
u_decoder0  decoder    (632.640, 8.640)    N            159.840 x 112.590
u_decoder1  decoder    (632.640, 126.720)  N            159.840 x 112.590
u_decoder2  decoder    (632.640, 244.800)  N            159.840 x 112.590
u_decoder3  decoder    (632.640, 362.880)  N            159.840 x 112.590
==========  =========  ==================  ===========  =================

The partitions route signals on M2 to M6 and the top on M2 to M7. M8 and M9
carry power only, over the whole die, so chip signals must not be routed
over the block.

The decoder and the encoder pass their whole sign-off runs in the release
run R1. The top is not signed off. Its open items are listed in section 10.

2. Clocks
=========

2.1 Clock root
--------------

``clk`` is the only clock input and the root of both clocks. Its pin is on
the south edge, 489.468 um from the die's south-west corner, on M5 (run
R1). It clocks every register and macro of the top, and those of the
partitions through their ``clk`` pins.

``clk_axi`` is not a port. It is ``clk`` divided by 2 inside the block, at
the output of the divider's bypass cell (``u_clock_reset.u_divider.u_bypass``),
and clocks the register block and the AXI port. It is synchronous to
``clk``, and the paths between the two clocks are timed without exceptions.
With ``test_mode`` at 1 the bypass cell passes ``clk`` in place of the
divided clock.

2.2 Insertion delay and skew
----------------------------

The insertion delay of each clock was measured by flat timing of the routed
layouts of run R1, with the extracted parasitics of every level, in the
functional mode. A sink's arrival is counted from the ``clk`` pin, midway
between its early and late arrival, and for ``clk_axi`` it includes the path
through the divider. The results are given in the following table, with the
earliest early and latest late arrival beside them.

======  =======  ======  ==============  =====  =========  ========  ==========  =====
Corner  Clock    Sinks   Insertion (ps)  Skew   Early min  Late max  Limit (ps)  Run
======  =======  ======  ==============  =====  =========  ========  ==========  =====
slow    clk      91,360  577.1 to 650.5  73.4   542.0      691.2     646, 120    R1
fast    clk      91,360  383.4 to 441.3  57.9   360.6      468.1     646, 120    R1
slow    clk_axi  1,090   559.2 to 577.4  18.2   520.7      617.2     765, 120    R1
fast    clk_axi  1,090   345.3 to 357.9  12.6   323.2      381.6     765, 120    R1
======  =======  ======  ==============  =====  =========  ========  ==========  =====

The limit column gives the insertion limit and then the skew limit. The
``clk`` sinks include the 49 macro clock pins. One register of the band
store (``u_band_store.u_bank1.u_pair3.read_data[173]``) is clocked at
650.5 ps at the slow corner, 4.5 ps over the insertion limit of 646 ps. Every
other figure is within its limit. The arrivals of ``clk`` at each level
instance are given in the following table (ps, run R1).

===========  ==============  ==============
Instance     Slow            Fast
===========  ==============  ==============
top          577.1 to 650.5  383.4 to 441.3
u_encoder    582.3 to 615.3  397.6 to 428.1
u_decoder0   612.6 to 623.8  414.1 to 426.9
u_decoder1   613.5 to 624.8  414.8 to 427.6
u_decoder2   612.0 to 623.3  413.5 to 426.3
u_decoder3   612.6 to 623.8  413.9 to 426.8
===========  ==============  ==============

The largest slew at a clock pin was 104.0 ps at the slow corner and 95.7 ps
at the fast corner (run R1). No constraint limits the clock-path slew.

2.3 Reference of the port delays
--------------------------------

The external delays of the ports are counted from the clock arrival at the
block's ``clk`` register nearest the mean arrival of its ``clk`` registers,
not from the ``clk`` pin. This holds for the ``s_axi`` ports too, since the
register master runs on ``clk`` (section 4). The chip's tree must therefore
bring ``clk`` to the video input and display blocks and to the register
master at about the same time as it reaches that register, since the port
budgets hold no margin for skew between blocks. The reference register of
the top's whole sign-off run in run R1, and its arrival in flat timing of
the same layouts, midway between early and late, are given in the following
table.

=======  ================================================================  ========  ========
Clock    Reference register                                                Slow      Fast
=======  ================================================================  ========  ========
clk      ``u_band_store.u_crossbar.g_decoder[3].u_request.rd_req_credit``  621.3 ps  416.1 ps
=======  ================================================================  ========  ========

The ``s_axi`` registers are clocked by ``clk_axi``, whose mean arrival
differs from that of ``clk`` by the divider and its branch of the tree. The
constraints count the ``s_axi`` delays from the mean arrival of ``clk_axi``
and add the gap between the two means, at each corner, to each delay on the
side where the gap tightens the check, so the budgets of section 4 hold from
the ``clk`` reference above.

3. Resets
=========

3.1 Sequence
------------

``core_rst_n`` resets the ``clk`` logic and ``axi_rst_n`` the register block.
Both are active low and may be asserted asynchronously. Each is released
through a two-flop synchronizer in the top, and all other flops have
synchronous resets, so ``clk`` must run while a reset is held. The pins
reach only their synchronizers, and the wire from each pin to them is timed
to within one ``clk`` period.

The release of each reset reaches the logic at the ``clk`` edges given in
the following table, where edge 1 is the first ``clk`` edge after the pin
rises. The edges are simulation figures of the RTL. A synchronizer that
resolves late in silicon adds one ``clk`` cycle, or one ``clk_axi`` cycle
for the register block.

==========  ====================================================  ========
Reset       Event                                                 clk edge
==========  ====================================================  ========
core_rst_n  top ``clk`` logic released                            4
core_rst_n  decoder logic and the encoder's ready flops released  5
core_rst_n  encoder logic other than the ready flops released     6
core_rst_n  last descriptor clear written in the macros           136
core_rst_n  band store ready at the top                           137
core_rst_n  ``cfg_store_ready`` at the encoder pin                138
core_rst_n  ``cfg_store_ready`` at the decoder pins               139
core_rst_n  first edge after which ``vinN_ready`` can be 1        140
axi_rst_n   ``awready``, ``wready`` and ``arready`` can be 1, at  13 or 14
            a ``clk_axi`` rising edge
both        divider phase set, counted from the first release     5
both        first rising edge of ``clk_axi``, then every second   6
            ``clk`` edge
==========  ====================================================  ========

On assertion, ``vinN_ready`` and ``voutN_valid`` are 0 by the fourth ``clk``
edge after ``core_rst_n`` falls, and the core reset reaches every core flop
by the fifth. The AXI handshake outputs are 0 from the third ``clk_axi``
edge after ``axi_rst_n`` falls (``clk`` edge 5 or 6). An access whose
handshake falls on either of the first two ``clk_axi`` edges gets no
response. A write whose later handshake is at the first of these edges is
performed before the register block is reset, so of it only a PROBE or
LAT_CLEAR pulse can remain. In silicon the assertion can reach the port one
``clk_axi`` edge later. The cycles at each port are given in the Interface,
section 7.1.

3.2 Minimum length
------------------

Either reset must be held low for at least 16 ``clk`` cycles at the pin,
with ``clk`` running. The register block is in reset from the third
``clk_axi`` edge after its pin falls, so a pulse of 16 ``clk`` cycles holds
it in reset for at least six ``clk_axi`` edges before its release starts.

3.3 Effect of each reset
------------------------

The effect of each reset alone is given in the following table.

==========  =========================================================================
Reset       Effect
==========  =========================================================================
core_rst_n  Resets the ``clk`` logic of the top and the partitions, the input
            progress, the status registers and the latency monitors, and clears
            every descriptor of the band store after release. Register values and
            the phase of ``clk_axi`` are kept, and core status reads return reset
            values. After the release each input discards beats until a beat with
            sof (Interface, section 4.1).
axi_rst_n   Resets the register block. FRAME, the time registers, OUT_ENABLE and
            the windows return to their reset values, which every decoder takes at
            its next output frame start, so all outputs are disabled from then on.
            The ``clk`` logic and ``clk_axi`` keep running.
both        As both rows above, and the phase of ``clk_axi`` is set at the fifth
            ``clk`` edge after the first of them is released.
==========  =========================================================================

The divider has no reset and keeps toggling through every reset, so that the
register block sees its reset. Its phase is set only at the end of a time in
which both resets were asserted together, and a reset of one domain alone
never changes it. Both resets should be asserted together at power-up, so
that the phase is known from the release on, in simulation as in silicon.

4. Register Port and axi_phase
==============================

The register port is an AXI4-Lite slave with 32-bit data and 12-bit byte
addresses on ``clk_axi``. Its handshakes, the order of accesses and the
register map are given in the Interface, sections 4.5 and 5.

``axi_phase`` is a ``clk`` flop with the same next state as the divider, so
it is 1 while ``clk_axi`` is high. A ``clk`` edge at which ``axi_phase``,
sampled just before the edge, is 0 is an edge at which ``clk_axi`` rises.
In silicon ``axi_phase`` follows the divider from the first ``clk`` edge
after power-up, also before any reset.

A register master outside the block uses ``axi_phase`` as follows.

1. It is clocked by ``clk`` from the same root as the splicer, with the
   arrival of the ``clk`` reference register of section 2.3.
2. Every flop that drives or samples an ``s_axi`` signal takes
   ``~axi_phase`` as its clock enable. These flops therefore launch and
   sample only at the ``clk`` edges at which ``clk_axi`` rises, and hold at
   the others, so each AXI transfer takes whole ``clk_axi`` cycles of
   1,428 ps.
3. The path from the ``axi_phase`` pin to those enables must take no more
   than the 320 ps of external delay on ``clk``, setup included.
4. The ``s_axi`` inputs may take up to 785 ps of the ``clk_axi`` cycle from
   the master's launch to the pins, and the master's capture of the
   ``s_axi`` outputs may take up to 785 ps from the pins, setup included.
5. The master follows ``axi_phase`` at every edge and does not count
   cycles, since the phase is set again whenever both resets are asserted
   together.

A master that samples on the other phase sees signals that change in the
middle of a ``clk_axi`` cycle and may count transfers that the splicer did
not make.

5. Test Mode and Scan Chains
============================

5.1 Modes
---------

The block has a functional mode and a scan shift mode, given in the
following table. There is no timed capture mode.

=====  ===============================  ==============  =====================================
Mode   Settings                         clk             External delays
=====  ===============================  ==============  =====================================
func   scan_en = 0, test_mode = 0       714 ps          per port, section 8.1
shift  scan_en = 1, test_mode = 1       5 ns (200 MHz)  2,000 ps at every input and output
=====  ===============================  ==============  =====================================

``test_mode`` selects ``clk`` in place of ``clk_axi`` and bypasses the
reset synchronizers, so that every flop is on one clock and the reset pins
act directly. The chains were checked with ``core_rst_n`` and ``axi_rst_n``
held at 1 through the shift. ``test_mode`` must be 0 in the functional mode. In the functional
mode the scan ports are timed with an external share of 100 ps, and every
``scan_out`` is known after reset, because each chain ends in a flop that
the reset clears.

5.2 Chains
----------

Every chain stays inside its level instance and runs from ``scan_in[k]`` to
``scan_out[k]`` of the same bit k. Each level instance has its own range of
the 54-bit buses. The stitched chains of run R1 (``scan_chains.txt`` of
each level) are given in the following table. Every scan flop passes its
inverted output to the next, and a buffer drives ``scan_out``, so a chain of
odd length returns its input inverted at ``scan_out``.

============  =========  ==================  ======  ===============  =========
Instance      Top bits   Partition bits      Chains  Flops per chain  Output
============  =========  ==================  ======  ===============  =========
top           8:0                            9       1,929            inverted
top           9                              1       1,922            true
u_encoder     20:10      10:0                11      1,715            inverted
u_encoder     21         11                  1       1,711            inverted
u_decoder0    28:22      6:0                 7       1,642            true
u_decoder0    29         7                   1       1,640            true
u_decoder1    36:30      6:0                 7       1,642            true
u_decoder1    37         7                   1       1,640            true
u_decoder2    44:38      6:0                 7       1,642            true
u_decoder2    45         7                   1       1,640            true
u_decoder3    52:46      6:0                 7       1,642            true
u_decoder3    53         7                   1       1,640            true
============  =========  ==================  ======  ===============  =========

The block has 19,283 scan flops in the top, 20,576 in the encoder and
13,134 in each decoder, 92,395 in all. All 54 chains shift together, so a
load takes 1,929 shift cycles, 9.645 us at 200 MHz.

The shift simulation passed on every chain of the final netlists of every
level (8, 12 and 10 chains) and of the assembled block (54 chains) in run
R1. Flat timing of the shift mode on run R1 meets
setup (+43.6 ps slow, +373.8 ps fast) and hold (+14.4 ps slow, +0.3 ps
fast).

6. Power
========

6.1 Bumps
---------

The block has one supply pair, VDD and VSS, and is fed from an array of
bumps on M9. The array is set by the power scripts and given in the
following table for the die of run R1.

==================  ====================================================
Item                Value
==================  ====================================================
Pitch               36 um in x and y, VDD and VSS in a checkerboard
First bump          VDD, centred at (18, 18) um
Pad                 16 um wide, at least 10 um inside the die
Array               22 columns x 14 rows, 308 bumps, 154 of each net
VDD pins            154 M9 shapes of 1.6 x 16 um, one per VDD bump
VSS pins            308 M9 shapes of 1.6 x 16 um, two per VSS bump
Sign-off sources    462 VDD and 924 VSS points on M9, three on each pin
==================  ====================================================

A VDD bump sits on one VDD strap of M9, and a VSS bump between two VSS
straps, 6 um to either side of its centre. The supply pins are the M9 strap
lengths under the pads, which are also the sources of the static IR
analysis, so its figures assume that every bump is connected.

6.2 Grid and partition straps
-----------------------------

The grid of each level is given in the following table. Positions are from
the die's lower-left corner of the level.

=====  ===========================================  ==================================
Layer  Top                                          Partitions
=====  ===========================================  ==================================
M1-M2  rails of 0.018 um along the rows             the same
M5     0.120 um straps, two per 5.4 um              the same, two per 2.7 um in the
                                                    encoder
M6     0.288 um straps, two per 5.4 um              the same, the partition's supply
                                                    pins
M7     0.544 um straps, 10.8 um pitch               none
M8     1.6 um, VSS at y = 12k um, VDD at 6 + 12k    none
M9     1.6 um, VSS at x = 12k um, VDD at 6 + 12k    none
=====  ===========================================  ==================================

Each partition is fed through its M6 straps, which run across the whole
partition die and are its supply pins. The top's M7 straps land on them
through M6 to M7 vias. The straps of run R1, in the partition's own
coordinates, are given in the following table (Pin Order, sections 3.5 and
4.3).

=========  ========  =====  ======================================  =========
Partition  Net       Count  Centre lines                            Direction
=========  ========  =====  ======================================  =========
encoder    VDD       35     y = 1.977 + 5.4k um, up to 185.577 um   east-west
encoder    VSS       35     y = 1.593 + 5.4k um, up to 185.193 um   east-west
decoder    VDD       21     y = 1.977 + 5.4k um, up to 109.977 um   east-west
decoder    VSS       21     y = 1.593 + 5.4k um, up to 109.593 um   east-west
=========  ========  =====  ======================================  =========

6.3 IR-drop shares
------------------

The static drop is at most 3% per rail in all. Because the drops of the two
levels add, 2% is given to the top and 1% to each partition. The partitions'
figures are computed with ideal supplies at their M6 pins, so the top's drop
at those straps comes on top of them. The drop of the chip's own grid up to
the bumps is not part of these shares. The analysis takes every macro as
accessed in every cycle (Specification, section 9.2), so the figures are
estimates. The measured figures are given in the following table.

=========  =====  ==================  ==================  ==============  ===========
Level      Share  VDD                 VSS                 Workload power  Run
=========  =====  ==================  ==================  ==============  ===========
decoder    1%     0.560% (3.92 mV)    0.614% (4.30 mV)    43.0 mW         R1
encoder    1%     0.517% (3.62 mV)    0.454% (3.18 mV)    85.5 mW         R1
top        2%     2.145% (15.0 mV)    1.438% (10.1 mV)    567.2 mW        R1
=========  =====  ==================  ==================  ==============  ===========

The top's workload power includes the partitions at the figures of their
own runs. The top's VDD drop lies 0.145 points over its share, at decoder 0
(714.5, 64.9 um), where the top's grid carries the decoder's current. With
the decoder's own drop the block reaches 2.70% on VDD and 2.05% on VSS, so
the 3% limit per rail holds for the block as a whole.

7. Partition I/O Budgets
========================

7.1 Derivation
--------------

Every partition port except ``clk``, ``scan_en``, ``test_mode`` and
``vout_ready`` is driven by a flop at the pin or drives a flop at the pin,
and the top meets it with a register beside the pin or with a top port. The
cycle is shared out as given in the following table (Specification, section
10.1).

===============================================  ========
Item                                             ps
===============================================  ========
clk period                                       714
setup uncertainty                                -21
derate, 5% of 714                                -36
partition output, clock arrival to pin           -200
partition input, pin to capture                  -150
top leg, partition to partition or top flop      307
===============================================  ========

The budgets are external delays from the mean clock arrival at the
partition's registers, and are set in four parts.

* The latest output arrival is 714 - 200 - 21 = 493 ps at every output.
* The latest input arrival is the latest arrival that the top brought to
  the pin over every placement at the slow corner in runs P37.6 and P38.2,
  plus 15 ps and rounded up to a multiple of 5 ps. It is at most 714 - 150 - 21 =
  543 ps, so the partition keeps at least its 150 ps. ``vout_ready`` keeps
  its own budget of 385 ps.
* The earliest input arrival is the top's launch at the fast corner, read
  from flat timing of runs P37.6 and P38.2 at every placement. Each minimum
  lies 6 to 13 ps below the earliest arrival, but at the encoder's video
  inputs, which keep the -28 ps that the encoder's sign-off holds. The top
  of run P38.9 brings them from -28.2 ps, which is listed as open. The
  partition pads its own input paths for hold against its minimums.
* The earliest output arrival is set by the top's capture register. The
  budget allows its clock up to 30 ps after the encoder's mean and 27 ps
  after the decoder's, and with its hold time of up to 8 ps an output must
  not change before 38 ps (encoder) or 35 ps (decoder) after the mean.

7.2 Budgets
-----------

The budgets of the functional mode are given in the following table, as the
partition constraints and the sign-off configurations state them. Negative
values lie before the mean arrival. The shift mode keeps the same minimums,
with 2,000 ps as the maximum at every port.

=========  ==========================  ===  ========  ============  ============
Partition  Ports                       Dir  Top end   Minimum (ps)  Maximum (ps)
=========  ==========================  ===  ========  ============  ============
encoder    ``cfg_*``                   in   register  -30           355
encoder    ``rst_n``                   in   register  -25           335
encoder    ``vin*``                    in   port      -28           455
encoder    ``scan_in*``                in   port      0             260
encoder    ``wr_*``, ``sts_*``         out  register  -38           493
encoder    ``vin*_ready``,             out  port      0             493
           ``scan_out*``
decoder    ``cfg_*``                   in   register  -45           370
decoder    ``rd_req_credit``,          in   register  -50           415
           ``rd_ret_*``
decoder    ``rst_n``                   in   register  -40           175
decoder    ``scan_in*``                in   port      -40           435
decoder    ``vout_ready``              in   port      -45           385
decoder    ``rd_req_*``, ``sts_*``     out  register  -35           493
decoder    ``vout_*``, ``scan_out*``   out  port      0             493
=========  ==========================  ===  ========  ============  ============

``vout_ready`` has a budget of its own. Of the 373 ps that the display
block's 320 ps and the uncertainty leave, the top's wire from the
``voutN_ready`` port takes up to 65 ps, so the decoder constrains its pin
with 385 ps and keeps 308 ps from its pin to the enables of the output and
skid registers.

7.3 Measured arrivals
---------------------

The arrivals at every partition pin were read from the partition port
reports (``partition_ports.tsv``) of flat timing of run R1, with
``scripts/port_budgets.py`` for the inputs and the output capture clocks,
and from the output rows of the same reports for the latest output arrivals.
Each is counted from the mean late clock arrival at the registers of its
placement (encoder 641.2 ps slow and 439.3 ps fast, decoders 659.7 to
661.3 ps slow and 448.7 to 450.1 ps fast). The earliest input is the
earliest output of the top's launch register or the earliest arrival from a
top port, at the fast corner. The latest input is the latest arrival at the
pin at the slow corner.

The inputs of the encoder are given in the following table (ps, run R1).

==============  ========  =======  ======  =======  ============================
Ports           Earliest  Minimum  Latest  Maximum  Result
==============  ========  =======  ======  =======  ============================
``cfg_*``       -24.8     -18      313.3   410      minimum missed by 6.8 ps
``rst_n``       -17.2     +3       295.1   370      minimum missed by 20.2 ps
``vin*``        -6.2      +2       465.4   520      minimum missed by 8.2 ps
``scan_in*``    +13.0     +2       278.0   275      maximum missed by 3.0 ps
==============  ========  =======  ======  =======  ============================

The inputs of the decoder at each placement are given in the following table
(ps, run R1).

==================  ==========  ========  =======  ======  =======  =========================
Ports               Placement   Earliest  Minimum  Latest  Maximum  Result
==================  ==========  ========  =======  ======  =======  =========================
``cfg_*``           u_decoder0  -28.6     -18      332.8   415      minimum missed by 10.6 ps
``cfg_*``           u_decoder1  -27.4     -18      306.3   415      minimum missed by 9.4 ps
``cfg_*``           u_decoder2  -26.9     -18      281.5   415      minimum missed by 8.9 ps
``cfg_*``           u_decoder3  -29.9     -18      222.3   415      minimum missed by 11.9 ps
``rd_*`` inputs     u_decoder0  -24.3     -18      366.9   480      minimum missed by 6.3 ps
``rd_*`` inputs     u_decoder1  -25.3     -18      344.9   480      minimum missed by 7.3 ps
``rd_*`` inputs     u_decoder2  -25.2     -18      373.1   480      minimum missed by 7.2 ps
``rd_*`` inputs     u_decoder3  -37.4     -18      436.6   480      minimum missed by 19.4 ps
``rst_n``           u_decoder0  -12.4     -3       142.1   230      minimum missed by 9.4 ps
``rst_n``           u_decoder1  -13.8     -3       131.1   230      minimum missed by 10.8 ps
``rst_n``           u_decoder2  -8.6      -3       149.2   230      minimum missed by 5.6 ps
``rst_n``           u_decoder3  -11.7     -3       127.2   230      minimum missed by 8.7 ps
``scan_in*``        u_decoder0  -17.2     -4       251.6   435      minimum missed by 13.2 ps
``scan_in*``        u_decoder1  +18.1     -4       298.0   435      met
``scan_in*``        u_decoder2  +42.7     -4       355.5   435      met
``scan_in*``        u_decoder3  +56.6     -4       377.3   435      met
``vout_ready``      u_decoder0  -55.6     -30      321.8   385      minimum missed by 25.6 ps
``vout_ready``      u_decoder1  -56.4     -30      320.8   385      minimum missed by 26.4 ps
``vout_ready``      u_decoder2  -55.0     -30      322.4   385      minimum missed by 25.0 ps
``vout_ready``      u_decoder3  -55.4     -30      321.8   385      minimum missed by 25.4 ps
==================  ==========  ========  =======  ======  =======  =========================

The outputs are given in the following table (ps, run R1). The latest
arrival is at the pin at the slow corner, against the maximum of 493 ps. The
capture clock is the latest clock arrival at the top's capture register at
the fast corner, against the 20 ps that the derivation allows.

=========================  ===========  ======  ===============  ============================
Ports                      Placement    Latest  Capture clock    Result
=========================  ===========  ======  ===============  ============================
``wr_*``                   u_encoder    159.9   22.6             capture clock 2.6 ps late
``sts_*``                  u_encoder    130.4   10.4             met
``vin*_ready``             u_encoder    164.3   port             met
``scan_out*``              u_encoder    160.9   port             met
``rd_req_*``               u_decoder0   136.7   -0.6             met
``rd_req_*``               u_decoder1   134.2   +1.3             met
``rd_req_*``               u_decoder2   139.3   -1.4             met
``rd_req_*``               u_decoder3   138.3   +0.4             met
``sts_*``                  u_decoder0   154.8   +5.2             met
``sts_*``                  u_decoder1   153.3   +1.1             met
``sts_*``                  u_decoder2   151.3   -1.7             met
``sts_*``                  u_decoder3   156.1   -1.7             met
``vout_*``, ``scan_out*``  u_decoder0   154.1   port             met
``vout_*``, ``scan_out*``  u_decoder1   153.0   port             met
``vout_*``, ``scan_out*``  u_decoder2   155.0   port             met
``vout_*``, ``scan_out*``  u_decoder3   158.5   port             met
=========================  ===========  ======  ===============  ============================

Every maximum holds at every placement but the encoder's ``scan_in`` ports,
whose latest arrival of 278.0 ps (``scan_in[11]``) lies 3.0 ps over the
275 ps budget. The minimums do not hold. They were derived from run P34, and
on the layouts of run R1 the top's launch registers and ports deliver
their data up to 26.4 ps earlier than the minimum budgets allow, the most at
``vout_ready`` of every decoder (25.0 to 26.4 ps) and at
``rd_ret_data[252]`` of decoder 3 (19.4 ps). The encoder's write port capture clock comes 2.6 ps later than the 20 ps of
the derivation (``wr_addr[6]``), which leaves 7.4 ps of the 30 ps for the
capture register's hold time. Flat timing of the assembled block on the same
layouts still meets hold (+4.9 ps fast in the functional mode, +0.3 ps fast
in the shift mode), so these misses are misses of the budgets, and a
partition used against another top layout must be checked against the
arrivals of that layout.

8. Obligations on the Video Input and Display Blocks
====================================================

8.1 Port timing
---------------

The ports are timed with the external delays given in the following table,
from the reference arrival of section 2.3 (Specification, section 10.2). A
maximum is the time that the outside block takes from its clock edge to the
pin, for an input, or from the pin to its capture, setup included, for an
output. The leg is the time left inside the block between the port and the
partition pin or register at its other end.

===========================  ====  =======  =============  =========  ==============================
Ports                        Dir   Clock    Maximum (ps)   Minimum    Leg inside (ps)
===========================  ====  =======  =============  =========  ==============================
vinN data, valid, sof        in    clk      290            0          217 to the encoder
vinN_ready                   out   clk      290            0          167 from the encoder
voutN data, valid, sof       out   clk      320            0          137 from the decoder
voutN_ready                  in    clk      320            0          373 to the egress enables, 308 of
                                                                      them in the decoder
s_axi inputs and outputs     both  clk_axi  785            0          551
axi_phase                    out   clk      320            0          337
scan_in, scan_out (func)     both  clk      100            0          407 in, 357 out
all ports (shift)            both  clk      2,000          0          in a 5 ns cycle
core_rst_n, axi_rst_n        in    none     asynchronous   none       714 to the synchronizers
===========================  ====  =======  =============  =========  ==============================

The ``s_axi`` delays count from the ``clk`` reference, where the register
master is clocked, so the leg of 551 ps is shortened by the gap between the
mean arrivals of ``clk`` and ``clk_axi`` at each corner (section 2.3).

The top's whole sign-off run in run R1 reads every port
within these delays but the video inputs. There setup misses by 7.2 ps at
the slow corner (``vin1_data[77]``, 12 endpoints, TNS -36.7 ps), so on this
layout the input blocks must reach the pins within 282.8 ps instead of
290 ps. Hold meets everywhere, the worst by +0.7 ps in the shift mode at the
fast corner. ``axi_phase`` meets its output delay with +68.3 ps at the
slow corner in that run. Flat timing of the same layouts reads it at
-10.6 ps, against a reference register inside decoder 0.

8.2 Video input blocks
----------------------

An input block sends 8 samples of 10 bits per beat (sample j in bits
10j +: 10), in slice order, with ``vinN_sof`` on the first beat of every
frame. A beat is taken at an edge at which ``vinN_valid`` and
``vinN_ready`` are both 1, and the block holds data, valid and sof until
the beat is taken. ``vinN_ready`` is a registered output and does not depend
on ``vinN_valid``. The encoder takes whole slices of 192 beats from the
inputs in turn, so an input sees ready low while another input's slice is
taken.

The inputs are genlocked 4K60 streams, one slice every 1,440 ``clk`` cycles
on average. A slice that stops for 256 cycles is completed with mid-grey,
the input is marked stalled, and its late beats are discarded. An input that
completes no row for LOST_TIME, extended by VBLANK_TIME after the last row
of a frame, is marked lost, and its windows go mid-grey until it completes a
row again. After a core reset, ``vinN_ready`` is 0 until edge 140 at the
earliest, and the input then discards beats until a beat with sof. The
details are given in the Interface, section 4.1.

8.3 Display blocks
------------------

A decoder raises ``voutN_valid`` only with a beat and keeps data, valid and
sof unchanged until the beat is taken. ``voutN_sof`` is 1 on the first beat
of slice (0, 0) of every output frame. The first beats of two successive
slices are at least 384 ``clk`` cycles apart, and the beats within a slice
may have gaps. An output sends nothing until its OUT_ENABLE bit is set, and
starts at its next frame start.

``voutN_ready`` may change in any cycle. It is not registered at the
decoder's pin but drives the egress load enables directly, within the
timing of section 8.1, and the decoder holds one beat in its skid register,
so no beat is lost when ready falls. The display block must not hold
``voutN_ready`` low for 124 input row periods or more in all while one
output row is in progress. That is 124 x 82,963 = 10,287,412 ``clk``
cycles, about 7.3 ms. Within the limit the output recovers as in normal
operation, with the rest of the held row mid-grey and one overrun counted
where an input has rewritten its slot. Beyond it, the row tags of the
inputs can no longer be told apart, and the outcome is given in the
Interface, section 4.6.

9. Hand-off Views
=================

The views are written by ``make views`` into ``build/handoff`` from the
final layouts of one run of ``make signoff``, and the manifest names the
commit they were built from. The folder holds the files given in the
following table.

=================================  ==========================================================
File                               Contents
=================================  ==========================================================
``gds/splicer.gds``                top GDS that sign-off reads, with the encoder, the four
                                   decoders and the 49 SRAM cells under the top cell
                                   ``splicer`` and the SRAM cells drawn in
``lef/encoder.lef``,               partition abstracts with outline, pins, obstructions and
``lef/decoder.lef``                the M6 supply straps of the final layout
``lib/LEVEL_MODE_CORNER.lib``      partition timing models, ``func`` and ``shift`` at the slow
                                   and fast corners (8 files), each written in a session of its
                                   own from the final layout and its parasitics
``netlist/LEVEL.v``                netlists of the top and of each partition as the final stage
                                   wrote them
``spef/LEVEL.spef``                extracted parasitics of each level's final stage
``sdc/LEVEL_MODE.sdc``             constraints of each level and mode, with the partition
                                   budgets of section 7 and each port's reference register
                                   resolved on the final layout
``manifest.txt``                   every file with its size and SHA-256, the commit, and
                                   whether the working tree differed from it
=================================  ==========================================================

``make views`` checks that the GDS holds exactly 1 encoder, 4 decoders and
49 SRAM cells below its top cell and that every standard cell in it equals
the kit's layout, that each LEF has the pins and the size of its final DEF,
and that each timing model has a pin for every port of the partition's
netlist and a timing group on every pin but the clock. The pin order tables
are the Frame-Store Splicer Pin Order, which ``make pin-order`` writes from
the same final DEFs.

The following limits of the views must be taken into account.

* The kit has no layout of the SRAM macros. Their cells in the GDS are drawn
  from the macros' abstracts (outline, pins and obstructions), so no DRC or
  LVS result inside a macro means anything.
* The flow's GDS defines every cell once, each standard cell as the kit
  draws it. The hand-off GDS is a copy of that file with the three SRAM
  cells filled, so it differs from the GDS that sign-off read in those cells
  only.
* ``test_mode`` reaches no cell inside either partition, so it has no timing
  group in the models.
* The models are written without the constraints' port constants, so that
  ``scan_en`` keeps its checks, and the top holds those ports by its own case
  analysis. The ``func`` and ``shift`` models of one corner therefore differ
  only in their minimum period.
* The SRAM macros have a typical timing view only, so every timing figure
  that involves a macro, in these views and in these notes, is an estimate.

10. Open Items
==============

The items that stay open after run R1 are given in the following table.

====================================  ===================================================
Item                                  Figure in run R1
====================================  ===================================================
top setup at the video inputs         -7.2 ps at SS, 12 endpoints (section 8.1)
top IR drop                           VDD 2.145% against the top's 2% (section 6.3)
top slew on ``test_mode``             0.452 ns against 0.32 ns at the decoder pins
top ``vout_ready`` ports              no port buffer before the decoder pins
flat setup                            -12.5 ps in the encoder's DCT row stage, -10.6 ps
                                      at ``axi_phase``
``clk`` insertion                     650.5 ps against 646 ps (section 2.2)
partition budget minimums             missed by up to 26.4 ps (section 7.3)
encoder ``scan_in`` maximum           278.0 ps against 275 ps (section 7.3)
====================================  ===================================================

11. Figures and Their Runs
==========================

Every figure of these notes comes from release run R1 (Run record R1),
from the files given in the following table, except the reset edges, which
are the simulation figures of the Specification, section 8.2.

======================================  ===============================================
Figures                                 File
======================================  ===============================================
die, pins, straps, placements           ``build/LEVEL/final.def``, Pin Order
insertion delay, skew, slew             ``build/flat/final/clock_verdict.txt``
clock arrivals of reference registers   ``build/flat/final/func_*/clock_pins.txt``
flat slack                              ``build/flat/final/verdict.txt``
partition port arrivals                 ``build/flat/final/func_*/partition_ports.tsv``
top port slack                          ``build/signoff/splicer/report.json``
reference registers of the ports        ``build/signoff/splicer/timing/func/SS/sta.tsv``
scan chains                             ``build/LEVEL/scan_chains.txt``
IR drop and power                       ``build/signoff/LEVEL/report.json``
======================================  ===============================================

Run R1 rebuilt the layouts of run R1 from the same inputs, and its DEF,
netlist, SPEF and GDS files of every level are identical to those of P36.7.
