==================================
Scan Shift and Reset Simulation
==================================

1. Scan Shift
=============

1.1 Method
----------

Every level is stitched into scan chains after its first global placement,
and the chain list of the layout gives each chain's scan ports and its flops
in order from scan_in to scan_out. The shift simulation takes a level's
netlist at a named stage, with the kit's cell models and the behavioural
SRAM models, and shifts every chain at once in four states from an all-X
start. The inputs are held as the shift mode constraints assume, given in the
following table.

==========================  =====================================
Input                       Value
==========================  =====================================
scan_en, test_mode          1
core_rst_n, axi_rst_n       1 (top), rst_n 1 (partitions)
clk                         200 MHz
other inputs                left open
==========================  =====================================

Each scan input receives three parts, each W = L + 16 cycles long, where L
is the longest listed chain: a walking one, a walking zero and a
pseudo-random stream drawn with a seed of its own for every scan bit. A
random tail of L cycles then carries the last bits out. The check finds the
one delay at which scan_out reproduces the input stream, inverted or not,
in every cycle from then on, and takes that delay as the measured length.
A chain passes when the measured length equals the listed one, the measured
inversion equals the listed length modulo 2 and no output is unknown once
the chain is full. Every stage inverts, because the scan flops have a QN
output only and the stitch joins QN to the next SI directly, with a
non-inverting buffer before scan_out. A different seed on every bit makes a
crossed connection between two chains fail as well.

The levels and the chains checked are given in the following table. The top
bus ranges are those of the Frame-Store Splicer Specification, section 8.3,
so the assembled run also checks the connection of every partition range.

=========  ==========================================  ======  ===================
Level      Netlists                                    Chains  Bits checked
=========  ==========================================  ======  ===================
encoder    encoder                                     12      scan_in/out[11:0]
decoder    decoder                                     8       scan_in/out[7:0]
splicer    top, partitions as empty boxes              10      scan_in/out[9:0]
chip       top, encoder, decoder (four instances)      54      scan_in/out[53:0]
=========  ==========================================  ======  ===================

1.2 Targets
-----------

The targets take the netlist build/LEVEL/STAGE.v and the chain list
build/LEVEL/scan_chains.txt and never start the layout flow. A missing file,
an unreadable chain list, a simulator error or a time-out fails the check.

=====================  ====================================================
Target                 Action
=====================  ====================================================
scan-shift-LEVEL       shift check of encoder, decoder, splicer or chip
scan-shift-all         the four checks
scan-shift-bad         each recipe of tests/cases/scan_broken must fail
=====================  ====================================================

SCAN_STAGE selects the stage (final by default, or place, cts or route).
Each run leaves its report, trace and simulator log in
build/simcheck/scan/LEVEL_STAGE.

1.3 Results
-----------

The checks were run on the stage netlists that the layout flow had written
at the time, the placed netlists of all three levels and the clock tree
netlists of the partitions. Every chain passed at every level, with the run
times given in the following table. The assembled run is slow once the
random part fills the chains, because every gate of the five partitions and
the top then switches in every cycle.

=========  =====  ======  ============  ===========  ==========  ======
Level      Stage  Chains  Shift cycles  Chain flops  Simulation  Result
=========  =====  ======  ============  ===========  ==========  ======
encoder    place  12      6,908         1,711-1,715  2.5 s       pass
decoder    place  8       6,616         1,640-1,642  1.5 s       pass
splicer    place  10      7,764         1,921-1,929  2.7 s       pass
chip       place  54      7,764         1,640-1,929  413 s       pass
encoder    cts    12      6,908         1,711-1,715  2.4 s       pass
decoder    cts    8       6,616         1,640-1,642  1.3 s       pass
=========  =====  ======  ============  ===========  ==========  ======

The default stage (SCAN_STAGE=final) was run on the final netlists of
release run R1, and every chain passed, as given in the following table.

=========  =====  ======  ============  ===========  ==========  ======
Level      Stage  Chains  Shift cycles  Chain flops  Simulation  Result
=========  =====  ======  ============  ===========  ==========  ======
decoder    final  8       6,616         1,640-1,642  1.4 s       pass
encoder    final  12      6,908         1,711-1,715  1.7 s       pass
splicer    final  10      7,764         1,922-1,929  4.9 s       pass
chip       final  54      7,764         1,640-1,929  7.6 s       pass
=========  =====  ======  ============  ===========  ==========  ======

1.4 Broken chains
-----------------

Each recipe in tests/cases/scan_broken edits a copy of the decoder's netlist,
and scan-shift-bad requires the check to fail on exactly the chains that the
recipe broke. Both recipes failed as required on the placed and the clock
tree netlists.

=============  =========================================================  ===========================
Recipe         Edit                                                       Result
=============  =========================================================  ===========================
bypass         flop 200 of chain 3 takes the scan input of flop 199       chain 3 measured 1,641 of
                                                                          1,642, inversion 1 of 0
swap           flops 500 of chains 2 and 5 exchange their scan inputs     chains 2 and 5 match at no
                                                                          length
=============  =========================================================  ===========================

2. Reset from an Unknown State
==============================

2.1 Method
----------

Each level's RTL runs with the behavioural SRAM models in four states. Every
flop and every SRAM word starts unknown, and the resets are asserted from
the first cycle for the minimum of 16 clk cycles. The check then requires
every control output to be known in every cycle to the end of the run, and
each data output to be known in every cycle in which its valid is 1. At the
top it also requires every register read to return known data, every word
returned to a decoder to be known and every descriptor of the four banks to
be known after the clear. Each run must also show the activity given in the
following table, so that an idle run cannot pass.

=======  ================================================================  ===================================
Level    Run                                                               Activity required
=======  ================================================================  ===================================
splicer  both resets, 101 register reads, 16 probes, outputs enabled with  16 read returns, 8 descriptor
         every input lost (grey frames), then core_rst_n alone and         sweeps, voutN_valid and
         axi_rst_n alone in mid-run                                        s_axi_rvalid at 1
encoder  rst_n, cfg_store_ready after 133 cycles, two slices on each of    72 writes, 2 row done events
         inputs 0 and 1 with W = 2
decoder  rst_n, a store that returns zero words at latency 8, one probe    4 read requests, vout_valid at 1
         of each bank, then the output enabled with every input lost
=======  ================================================================  ===================================

The control outputs of each level, taken from the Frame-Store Splicer
Interface, sections 2 and 3, are given in the following table.

=======  ==========================================================================  ==========================================
Level    Control outputs                                                             Checked while valid
=======  ==========================================================================  ==========================================
splicer  vinN_ready, voutN_valid, voutN_sof, s_axi_awready, s_axi_wready,             voutN_data, s_axi_rdata
         s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rresp, s_axi_rvalid,
         axi_phase, scan_out
encoder  vinN_ready, wr_valid, wr_row_done, sts_stalled, scan_out                     wr_desc, wr_bank, wr_addr, wr_data,
                                                                                      wr_row_input, wr_row_index, wr_row_tag,
                                                                                      wr_row_last
decoder  rd_req_valid, vout_valid, vout_sof, sts_overruns, sts_retries,               rd_req_desc, rd_req_bank, rd_req_addr,
         sts_latency, sts_lanes, scan_out                                             vout_data
=======  ==========================================================================  ==========================================

A partition's outputs must be known from the release of rst_n. At the top
the check starts 13 clk edges after the release, the first edge at which
the AXI port can be ready (Frame-Store Splicer Specification, section 8.2).
In four states the divider's toggle flop stays unknown until its phase is
set at the third edge after the release, so clk_axi does not run during the
power-up reset and the AXI handshake outputs stay unknown until the sixth
edge after it. In silicon the toggle flop runs from power-up and the
register block takes its reset while the resets are held. Every other top
output is known from the fourth edge after the assertion.

2.2 Targets
-----------

The targets are given in the following table. A simulator error, a time-out,
a missing trace entry or too little activity fails the check.

=====================  ====================================================
Target                 Action
=====================  ====================================================
reset-x-LEVEL          RTL run of encoder, decoder or splicer
reset-x-all            the three RTL runs
reset-x-gate-LEVEL     the run on the netlist build/LEVEL/STAGE.v of the
                       encoder or decoder (RESET_STAGE, final by default)
reset-x-bad            each patch of tests/cases/reset_x must fail
=====================  ====================================================

The top's run reads signals inside its RTL hierarchy (the decoders' return
ports and the descriptor macros), so it has no netlist form.

2.3 Results
-----------

The results are given in the following table.

=======  ==============  ========  ==========  ==============================================
Level    Design          Cycles    Simulation  Result
=======  ==============  ========  ==========  ==============================================
splicer  RTL             4,381     0.8 s       pass
encoder  RTL             4,149     0.2 s       pass
decoder  RTL             2,274     0.2 s       pass
encoder  place, final    4,149     1.9 s       pass
decoder  place, final    2,274     1.5 s       pass
=======  ==============  ========  ==========  ==============================================

In the functional mode a netlist's scan_out carries the QN output of the last
flop of each chain, where the RTL ties scan_out to 0. Every chain ends in a
flop that reset clears, so scan_out is known from the release on. Before
commit 2bb2d39 the encoder's chains 0 to 9 ended in data flops without a
reset, and scan_out[9:0] stayed unknown until slice data first reached them.

2.4 Patched copies
------------------

Each patch in tests/cases/reset_x is applied to a copy of one RTL file, and
reset-x-bad requires the finding named in the patch's .expect file. Both
failed as required.

================  ===============================================  =====================================================
Patch             Change                                           Finding
================  ===============================================  =====================================================
decoder_monitor   the retry count is left out of the reset         sts_retries unknown from the release
store_clear       the clear address keeps bit 6 at 0               64 descriptors unknown in each macro of every bank
================  ===============================================  =====================================================

3. Not Covered
==============

The shift check holds scan_en at 1 throughout, so capture cycles, the scan
enable tree and the functional path into each flop are not exercised. The
stage netlists carry no delays, so hold margins along the chains are left to
timing in the shift mode. The reset runs start every flop unknown rather
than at random values, and the reset pulses are the minimum length only.
The top's reset run has no netlist form, so the top's scan_out after reset
rests on the stitch's own four-state run. A flop counted as cleared may be
known only during reset, or known because its data input is tied.
