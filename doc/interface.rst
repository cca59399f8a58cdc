==================================
Frame-Store Splicer Interface
==================================

1. Overview
===========

The splicer top (``splicer``) takes four video inputs on its west edge and
sends four outputs on its east edge. It is configured through an AXI4-Lite
slave on its north edge, which runs on clk_axi, the core clock divided by 2.
Inside, one ``encoder`` partition and four ``decoder`` partitions exchange
words with the top's band store. The codec and splice rules are in the
Frame-Store Splicer Specification.

A signal name ending in N stands for the four copies 0 to 3. All clk ports
sample on the rising edge. A transfer on a valid/ready pair takes place at a
rising edge at which both are 1.

2. Top Ports
============

The top ports are given in the following table. External delays are in the
specification's budgets, section 10.

=============  =====  ===  =====  =======  =====================================================
Port           Width  Dir  Edge   Clock    Description
=============  =====  ===  =====  =======  =====================================================
clk            1      in   south           core clock root, 714 ps
core_rst_n     1      in   south  async    core reset, active low
axi_rst_n      1      in   south  async    register block reset, active low
vinN_data      80     in   west   clk      8 samples, sample j in bits 10j +: 10
vinN_valid     1      in   west   clk      beat valid
vinN_sof       1      in   west   clk      beat starts a frame
vinN_ready     1      out  west   clk      encoder takes the beat
voutN_data     80     out  east   clk      8 samples, same packing as vinN_data
voutN_valid    1      out  east   clk      beat valid
voutN_sof      1      out  east   clk      first beat of a frame
voutN_ready    1      in   east   clk      display block takes the beat
s_axi_awaddr   12     in   north  clk_axi  write address (bytes)
s_axi_awvalid  1      in   north  clk_axi  write address valid
s_axi_awready  1      out  north  clk_axi  write address ready
s_axi_wdata    32     in   north  clk_axi  write data
s_axi_wstrb    4      in   north  clk_axi  write byte strobes
s_axi_wvalid   1      in   north  clk_axi  write data valid
s_axi_wready   1      out  north  clk_axi  write data ready
s_axi_bresp    2      out  north  clk_axi  write response, always OKAY
s_axi_bvalid   1      out  north  clk_axi  write response valid
s_axi_bready   1      in   north  clk_axi  write response ready
s_axi_araddr   12     in   north  clk_axi  read address (bytes)
s_axi_arvalid  1      in   north  clk_axi  read address valid
s_axi_arready  1      out  north  clk_axi  read address ready
s_axi_rdata    32     out  north  clk_axi  read data
s_axi_rresp    2      out  north  clk_axi  read response, always OKAY
s_axi_rvalid   1      out  north  clk_axi  read data valid
s_axi_rready   1      in   north  clk_axi  read data ready
axi_phase      1      out  north  clk      1 while clk_axi is high
scan_en        1      in   south  clk      scan shift enable
test_mode      1      in   south           selects clk for clk_axi, bypasses reset synchronizers
scan_in        54     in   south  clk      scan chain inputs
scan_out       54     out  south  clk      scan chain outputs
=============  =====  ===  =====  =======  =====================================================

The vinN ports connect straight to the encoder pins, and the voutN ports
straight to the pins of decoder N, without top registers.

3. Partition Ports
==================

Every partition port except clk, scan_en, test_mode and vout_ready is driven
by a flop at the pin or drives a flop at the pin. The ports common to both
partitions are given in the following table. They are placed on the south
edge of the encoder and on the west edge of the decoder.

=========  =====  ===  =====  ===================================================================================
Port       Width  Dir  Clock  Description
=========  =====  ===  =====  ===================================================================================
clk        1      in          clock
rst_n      1      in   clk    synchronous reset, active low, from the top's reset pipeline, registered at the pin
test_mode  1      in          test mode
scan_en    1      in   clk    scan shift enable
scan_in    8, 12  in   clk    scan chain inputs, 12 in the encoder and 8 in the decoder
scan_out   8, 12  out  clk    scan chain outputs, tied 0 in RTL and stitched in the flow
=========  =====  ===  =====  ===================================================================================

3.1 Encoder
-----------

The encoder ports are given in the following table.

===============  =====  ===  ====  =====  ==========================================================
Port             Width  Dir  Edge  Clock  Description
===============  =====  ===  ====  =====  ==========================================================
vinN_data        80     in   west  clk    input beat
vinN_valid       1      in   west  clk    beat valid
vinN_sof         1      in   west  clk    beat starts a frame
vinN_ready       1      out  west  clk    beat taken
wr_valid         1      out  east  clk    one write this cycle
wr_desc          1      out  east  clk    1 for a descriptor write, 0 for a payload word
wr_bank          2      out  east  clk    bank
wr_addr          11     out  east  clk    payload word address, or slot in bits 6:0 for a descriptor
wr_data          256    out  east  clk    payload word, or descriptor in bits 127:0
wr_row_done      1      out  east  clk    one-cycle event, a row has been written
wr_row_input     2      out  east  clk    input of the row
wr_row_index     9      out  east  clk    row index in its frame
wr_row_tag       8      out  east  clk    row tag
wr_row_last      1      out  east  clk    the row is row H - 1
cfg_width        7      in   east  clk    W
cfg_height       9      in   east  clk    H
cfg_store_ready  1      in   east  clk    descriptor clear finished
sts_stalled      4      out  east  clk    stalled flag per input, level
===============  =====  ===  ====  =====  ==========================================================

3.2 Decoder
-----------

The decoder ports are given in the following table. Fields of several
windows or inputs are packed with window or input n in the n-th field from
bit 0 (for example cfg_win_x0[6n +: 6] and cfg_in_index[9n +: 9]).

===============  =====  ===  ====  =====  ==========================================================================
Port             Width  Dir  Edge  Clock  Description
===============  =====  ===  ====  =====  ==========================================================================
rd_req_valid     1      out  west  clk    one-cycle read request
rd_req_desc      1      out  west  clk    1 for a descriptor read
rd_req_bank      2      out  west  clk    bank
rd_req_addr      11     out  west  clk    payload word address, or slot in bits 6:0 and 0 in bits 10:7
rd_req_credit    1      in   west  clk    one pulse per granted request
rd_ret_valid     1      in   west  clk    returned word valid
rd_ret_data      256    in   west  clk    returned word, descriptor in bits 127:0
vout_data        80     out  east  clk    output beat
vout_valid       1      out  east  clk    beat valid
vout_sof         1      out  east  clk    first beat of a frame
vout_ready       1      in   east  clk    not flopped, drives the output and skid register enables
cfg_enable       1      in   west  clk    OUT_ENABLE bit of this output
cfg_width        7      in   west  clk    W
cfg_height       9      in   west  clk    H
cfg_store_ready  1      in   west  clk    descriptor clear finished
cfg_win_enable   4      in   west  clk    window enables
cfg_win_input    8      in   west  clk    input of each window, 2 bits each
cfg_win_x0       24     in   west  clk    first output column, 6 bits each
cfg_win_x1       24     in   west  clk    last output column, 6 bits each
cfg_win_sx       24     in   west  clk    source column of x0, 6 bits each
cfg_win_y0       36     in   west  clk    first output row, 9 bits each
cfg_win_y1       36     in   west  clk    last output row, 9 bits each
cfg_in_index     36     in   west  clk    index of each input's last completed row
cfg_in_tag       32     in   west  clk    tag of each input's last completed row
cfg_in_done      4      in   west  clk    input has completed a row since core reset
cfg_in_lost      4      in   west  clk    input is lost
cfg_tolerance    24     in   west  clk    TOLERANCE
cfg_probe        1      in   west  clk    one-cycle probe pulse
cfg_probe_bank   2      in   west  clk    bank of the probe
cfg_lat_clear    1      in   west  clk    one-cycle pulse, clears the latency monitors
sts_overruns     16     out  west  clk    overruns since core reset, saturating
sts_retries      16     out  west  clk    retries since core reset, saturating
sts_latency      32     out  west  clk    largest read latency per bank since the last clear, bank n in bits 8n +: 8
sts_lanes        4      out  west  clk    DEC_LANES, constant
===============  =====  ===  ====  =====  ==========================================================================

The decoder has one parameter, DEC_LANES (default 4, accepted 4 to 8). The
top never overrides it, so every decoder has 4 lanes.

4. Protocols
============

4.1 Video valid/ready
---------------------

A video beat is taken at an edge where valid and ready are both 1. An input
source may lower vinN_valid between beats at any time. The encoder's ready is
a registered output and does not depend on valid in the same cycle.

The encoder takes whole slices, one input at a time, in round-robin order
among the inputs whose valid is 1. An input's next slice starts only once the
scale of its last slice is chosen. A slice from a source that is always valid
is taken in 192 consecutive cycles. The port passes to the next input with
the last ready of a slice, so with four inputs always valid the slices start
192 cycles apart.

When the source does not offer the last beat at that ready, the encoder
raises its ready again every second cycle, and the next input may already be
served. At most the first two beats of its slice are then taken, and they
wait in its port with its ready low until the slice before is complete, by
its last beat or by the grey fill after a stall. Its ready is 1 again at most
2 cycles after that last beat is taken, or 3 after the fill, and the stall
time of its own slice starts only then.

After a beat with sof inside a slice, the sof beat and the beat after it wait
in the input's port with its ready low, and no other input is served until
the slice filled with grey has its scale. The sof beat then starts the new
slice. Every slice that a sof beat starts in this way is taken before another
input is served, also when the beat after it has sof again or a later sof
beat cuts the new slice. A sof beat taken at the last ready of a slice cuts
it in the same way, with one grey beat, but the port has then already passed
to the next input. That input's slice is taken first, and the new slices of
the input with sof follow before any other input is served, also when a sof
beat has cut that slice as well, whose new slices then come after them. The
round-robin order then goes on from the input served first.

While an input discards beats, after core reset until a sof beat or for the
rest of a slice completed with grey after a stall, the encoder raises its
ready for one cycle only when the source already offers a beat without sof,
at most once every three cycles. A sof beat is left at the source, with
ready low, until that input's next slice is taken.

A decoder raises vout_valid only with a beat, and keeps vout_valid, vout_data
and vout_sof unchanged until the beat is taken. The first beats of two
successive slices are presented at least 384 clk cycles apart when vout_ready
stayed high through the earlier slice, and the beats within a slice may have
gaps. vout_ready may change in any cycle, and a decoder holds
one beat in its skid register, so it loses no beat when ready falls. vout_sof
is 1 on the first beat of slice (0, 0) of every output frame and 0 on every
other beat. Section 4.6 limits how long vout_ready may stay low.

4.2 Write port
--------------

The encoder sends at most one write per cycle, and the top never stalls it.
A descriptor write (wr_desc = 1) writes wr_data[127:0] to slot wr_addr[6:0]
of bank wr_bank. A payload write writes wr_data to word wr_addr of bank
wr_bank. Writes are performed in the order sent. A slot is written in the
order descriptor with valid = 0, words 0 to 15, descriptor with valid = 1.

wr_row_done is a one-cycle event with the input, index, tag and last flag of
the completed row. It is sent one cycle after the last descriptor write of
the row. The top updates the input's progress only once that write
has been performed in the bank, and passes it to the decoders on
cfg_in_index, cfg_in_tag, cfg_in_done and cfg_in_lost.

4.3 Read requests and credits
-----------------------------

A decoder starts with 8 credits after reset. It sends a one-cycle request
(rd_req_valid = 1) only while it holds a credit, and each request uses one.
The top returns one credit per granted request as a one-cycle pulse on
rd_req_credit. The top's request FIFO has 8 entries including its head
register, so it never overflows. A decoder gets at most one grant every 2
cycles. Slot reads start only once cfg_store_ready is 1. A probe may be sent
earlier, and the top then holds it in the FIFO until the descriptor clear
has ended.

Each request returns exactly one word on rd_ret_valid and rd_ret_data, in
the order of the requests. For a descriptor read the descriptor is in
bits 127:0 and bits 255:128 are 0. The latency of a request is the number of
cycles from the cycle it leaves the rd_req register to the cycle its word is
in the rd_ret input register. It is 8 without contention. Each refusal at
the bank, for a write or for another decoder's read, adds 2 cycles.

4.4 Configuration and status
----------------------------

The cfg ports are levels, except cfg_probe and cfg_lat_clear, which are
one-cycle pulses. The top drives them from the register block through clk
pipeline registers, so a register write reaches the partitions at most 16 clk
cycles after its B handshake. Status travels back the same way, and a read
returns a value at most 16 clk cycles old. The progress ports of a decoder
change 3 clk cycles after the last descriptor write of a row has been
performed in the macro. A decoder takes cfg_enable, cfg_width, cfg_height and
the window ports only at its output frame starts, as they are at its pins at
the first clk edge after the edge at which vout takes the last beat of the
frame before. A disabled decoder, and a decoder after core reset, starts a
frame with the values at the first edge at which its cfg_enable and
cfg_store_ready pins are both 1. cfg_store_ready is 0 from
core reset until the descriptor clear has ended, and 1 after it.

4.5 AXI4-Lite
-------------

The register port is an AXI4-Lite slave on clk_axi with 32-bit data. Address
bits 1:0 are ignored. A write needs an AW and a W handshake, in either order
or in the same cycle. The slave takes one write and one read at a time. After
its handshake, awready or wready stays 0 until the B handshake of that write,
and arready stays 0 until the R handshake of that read. Every response is
OKAY. A write changes only the bytes whose wstrb bit is 1, except that a
write to PROBE or LAT_CLEAR acts whatever its strobes. A write is performed
at the first clk_axi edge after the later of its AW and W handshakes, and
bvalid rises with it. A read takes the register value in the cycle after its
AR handshake. Unmapped addresses read 0 and ignore writes. Write-only
registers read 0, and writes to read-only registers are ignored.

An outside master clocked by clk must launch and sample the AXI signals only
at clk edges at which clk_axi rises. These are the edges at which axi_phase,
sampled just before the edge, is 0.

4.6 Output hold limit
---------------------

A decoder judges an output row once, when the row starts, and fetches every
slice of that row with the row tag chosen then (Specification, section 5.4).
While vout_ready is low the window scan stops four slices ahead of vout, so
the rest of the row is fetched only after ready returns, and the inputs go on
writing the band store meanwhile. Because row tags have 8 bits, the display
block must not hold vout_ready low for 124 input row periods or more in all
while one output row is in progress. That is 124 x 82,963 = 10,287,412 clk
cycles, about 7.3 ms, with the row period of the active lines (Specification,
section 2).

The limit follows from the row rule, which takes a row from an input only if
its tag is 1 to 127 rows after the last tag taken from that input. The last
tags do not move while the output is held. When the held row started, each of
its inputs had completed at most one row beyond it. The rest of the row takes
less than one row period to send (60 x 384 = 23,040 cycles), and a hold of T
cycles lets an input complete at most T / 82,963 + 1 rows. Within the limit
the inputs have therefore completed at most 126 rows beyond the held row when
the next row is judged, inside the 127 that the row rule can tell apart.

Within the limit the decoder recovers as in normal operation. The first
remaining slice whose slot an input has rewritten is an overrun, so it and the
rest of the row go out mid-grey and one overrun is counted (Specification,
section 5.5). The following rows follow the row rule until the output is back
in step.

Beyond the limit, each remaining slice of the held row is still fetched with
the held row's tag r (Specification, section 3.6). Its slot is rewritten by
every second row of its input, so it holds the tag of the row written last,
and the outcome of the slice depends on that tag as given in the following
table. The table repeats every 256 rows.

=================================  ===========================================
Tag in the slot                    Remaining slice of the held row
=================================  ===========================================
r, slot not yet rewritten          shown as written
r + 2 to r + 252 (2 to 253 rows)   overrun, mid-grey with the rest of the row
r - 2 (254 or 255 rows)            retried until the slot holds r, then shown
                                   as the slice of the input row 256 rows
                                   after the held row
r (256 or 257 rows)                shown, as the slice of the input row 256
                                   rows after the held row
invalid, while being written, the  overrun, mid-grey with the rest of the
input 1 to 127 rows past r         row, and no retry is counted
invalid, while being written, the  retried, then decided by the tag written
input 128 to 256 rows past r
=================================  ===========================================

The next row is judged with the step of the row rule, which no longer gives
the distance once an input has moved 128 rows or more. Where the step is then
128 or more, the row waits with vout_valid at 0, and counts no overrun, until
the step comes back to 1 to 127, which takes up to 256 more input rows. At
H = 4 this is when the input completes the row 257 rows after the held row.
At the 270 rows of a 4K frame the step stays below 128 for holds shorter than
ten frames, so the following rows follow the row rule.

The decoder bench run hold (``+test=hold``) covers the limit on an 8 x 4
frame. Output row 1 is held from beat 100 of slice 2, while input 0 completes
125, 129 and 255 rows beyond the one row it had completed ahead of row 1 when
the row started. Slices 2 to 5 had been fetched before the hold and go out as
written. The results are given in the following table, where n is the number
of rows beyond row 1 that the input has completed when ready returns.

=============  ==================================  ===================================  ========
Rows n         Slices 6 and 7 of row 1             Next row                             Overruns
=============  ==================================  ===================================  ========
126            mid-grey                            row 2 shows input row 126            1
130            mid-grey                            row 2 waits for input row 258        1
256            show input row 257                  row 2 shows input row 258            0
=============  ==================================  ===================================  ========

5. Register Map
===============

The registers are 32 bits wide at byte addresses. The map is given in the
following table, with n the decoder (output) and w the window.

=====================  ===========  ======  ======================================================
Offset                 Name         Access  Description
=====================  ===========  ======  ======================================================
0x000                  ID           RO      design identifier
0x004                  PARAMS       RO      decoder lanes
0x008                  FRAME        RW      frame width and height
0x00C                  LOST_TIME    RW      cycles without a completed row before an input is lost
0x010                  VBLANK_TIME  RW      extra cycles allowed after the last row of a frame
0x014                  TOLERANCE    RW      genlock tolerance in cycles
0x018                  OUT_ENABLE   RW      output enables
0x01C                  PROBE        WO      one probe read
0x020                  LAT_CLEAR    WO      clears every latency monitor
0x024                  IN_STATUS    RO      stalled, lost and done flags of the inputs
0x028                  STORE        RO      descriptor clear finished
0x040 + 4n             OVERRUNS     RO      overruns of decoder n
0x050 + 4n             RETRIES      RO      retries of decoder n
0x060 + 4n             LATENCY      RO      latency monitors of decoder n
0x100 + 0x40n + 0x10w  WIN_CTRL     RW      window enable and input
0x104 + 0x40n + 0x10w  WIN_X        RW      window columns and source column
0x108 + 0x40n + 0x10w  WIN_Y        RW      window rows
=====================  ===========  ======  ======================================================

The fields of each register follow. Bits not listed read 0 and ignore writes.

ID (0x000) identifies the design.

====  =====  ======  ==========  ===========
Bits  Field  Access  Reset       Description
====  =====  ======  ==========  ===========
31:0  id     RO      0x46535331  constant
====  =====  ======  ==========  ===========

PARAMS (0x004) reports the decoder size.

====  =====  ======  =========  ============================================
Bits  Field  Access  Reset      Description
====  =====  ======  =========  ============================================
3:0   lanes  RO      4          coefficient lanes per decoder (DEC_LANES)
====  =====  ======  =========  ============================================

FRAME (0x008) holds the frame size used by the encoder and the decoders.
Widths outside 1 to 64 and heights outside 3 to 511 are not supported.

=====  ======  ======  =====  =======================
Bits   Field   Access  Reset  Description
=====  ======  ======  =====  =======================
6:0    width   RW      60     W, slices per row
24:16  height  RW      270    H, slice rows per frame
=====  ======  ======  =====  =======================

LOST_TIME (0x00C) sets when an input without a completed row becomes lost.

====  ======  ======  ======  ===========
Bits  Field   Access  Reset   Description
====  ======  ======  ======  ===========
23:0  cycles  RW      172800  clk cycles
====  ======  ======  ======  ===========

VBLANK_TIME (0x010) extends the lost time after the last row of a frame.

====  ======  ======  ======  ===========
Bits  Field   Access  Reset   Description
====  ======  ======  ======  ===========
23:0  cycles  RW      960000  clk cycles
====  ======  ======  ======  ===========

TOLERANCE (0x014) bounds the wait for late inputs in one output row.

====  ======  ======  =====  ===========
Bits  Field   Access  Reset  Description
====  ======  ======  =====  ===========
23:0  cycles  RW      11520  clk cycles
====  ======  ======  =====  ===========

OUT_ENABLE (0x018) enables the outputs.

====  ======  ======  =====  ==============================================
Bits  Field   Access  Reset  Description
====  ======  ======  =====  ==============================================
3:0   enable  RW      0      bit n enables output n at its next frame start
====  ======  ======  =====  ==============================================

PROBE (0x01C) starts one probe read. Every write sends one pulse, whatever
its strobes.

====  =======  ======  =====  ============================
Bits  Field    Access  Reset  Description
====  =======  ======  =====  ============================
1:0   decoder  WO      0      decoder that reads
5:4   bank     WO      0      bank read, slot 0 descriptor
====  =======  ======  =====  ============================

LAT_CLEAR (0x020) clears the latency monitors of all decoders. Every write
clears them, whatever its data and strobes.

====  =====  ======  =====  ===========
Bits  Field  Access  Reset  Description
====  =====  ======  =====  ===========
31:0  clear  WO      0      any value
====  =====  ======  =====  ===========

IN_STATUS (0x024) shows the state of the inputs.

====  =======  ======  =====  =======================================================================
Bits  Field    Access  Reset  Description
====  =======  ======  =====  =======================================================================
3:0   stalled  RO      0      input n had a slice completed with mid-grey since its last normal slice
7:4   lost     RO      0      input n is lost
11:8  done     RO      0      input n has completed a row since core reset
====  =======  ======  =====  =======================================================================

STORE (0x028) shows the state of the band store.

====  =====  ======  =====  ==================================================
Bits  Field  Access  Reset  Description
====  =====  ======  =====  ==================================================
0     ready  RO      0      the descriptor clear after core reset has finished
====  =====  ======  =====  ==================================================

OVERRUNS (0x040 + 4n) counts the overruns of decoder n since core reset,
saturating at 65,535.

====  =====  ======  =====  =============================================
Bits  Field  Access  Reset  Description
====  =====  ======  =====  =============================================
15:0  count  RO      0      overwritten inputs per row and D1/D2 overruns
====  =====  ======  =====  =============================================

RETRIES (0x050 + 4n) counts the slot fetches of decoder n that were retried
since core reset, saturating at 65,535.

====  =====  ======  =====  ===============
Bits  Field  Access  Reset  Description
====  =====  ======  =====  ===============
15:0  count  RO      0      retried fetches
====  =====  ======  =====  ===============

LATENCY (0x060 + 4n) holds the largest read latency of decoder n per bank
since the last clear, or 0 if no read has returned since then.

=====  =====  ======  =====  ===========
Bits   Field  Access  Reset  Description
=====  =====  ======  =====  ===========
7:0    bank0  RO      0      cycles
15:8   bank1  RO      0      cycles
23:16  bank2  RO      0      cycles
31:24  bank3  RO      0      cycles
=====  =====  ======  =====  ===========

WIN_CTRL (0x100 + 0x40n + 0x10w) enables window w of output n.

====  ======  ======  =====  =========================
Bits  Field   Access  Reset  Description
====  ======  ======  =====  =========================
0     enable  RW      0      window enabled
5:4   input   RW      0      input shown in the window
====  ======  ======  =====  =========================

WIN_X (0x104 + 0x40n + 0x10w) gives the columns of window w of output n.

=====  =====  ======  =====  ==============================
Bits   Field  Access  Reset  Description
=====  =====  ======  =====  ==============================
5:0    x0     RW      0      first output column, inclusive
13:8   x1     RW      0      last output column, inclusive
21:16  sx     RW      0      source column shown at x0
=====  =====  ======  =====  ==============================

WIN_Y (0x108 + 0x40n + 0x10w) gives the rows of window w of output n.

=====  =====  ======  =====  ===========================
Bits   Field  Access  Reset  Description
=====  =====  ======  =====  ===========================
8:0    y0     RW      0      first output row, inclusive
24:16  y1     RW      0      last output row, inclusive
=====  =====  ======  =====  ===========================

6. Requests on One Resource
===========================

The outcome of every case in which two requests can meet on one address or
resource is given in the following table. Where the order is free, both
outcomes listed are correct and the testbench must accept either.

=============================================================================  =======================================================================================================================================
Case                                                                           Outcome
=============================================================================  =======================================================================================================================================
encoder write and a decoder read of one bank in one cycle                      the write is performed, and the read head is refused and presented again 2 cycles later, so it returns at latency 10
two or more decoder heads at one bank in one cycle                             one is granted in round-robin order after the decoder last granted there, and the others are refused and presented again 2 cycles later
requests of one decoder to different banks                                     returned in request order, one head presented at a time, at most one grant every 2 cycles
write and read of one payload word                                             the read returns the word as it is in the macro at the read's access, including a write performed at an earlier access
write and read of one slot                                                     D1/D2 outcome table of the specification, section 3.6
descriptor clear and any write or read                                         cannot meet, because no input is ready and no read is granted before the clear ends
AXI read and write of one register in one cycle                                the read returns the value before the write
AXI read accepted after the write's later handshake                            the new value, also before the B handshake
AXI read and write of different registers in one cycle                         both are performed, independently
window, size or enable register written mid-frame                              takes effect at the decoder's next output frame start
such a write within 16 clk cycles before the last beat of a frame is taken     order free, that frame start or the next
the three registers of one window written across a frame start                 one frame may show old and new fields together, which disabling the window first avoids
FRAME written while every input is between frames                              the encoder uses it from the next slice of each input, and each decoder from its next output frame start
FRAME written while an input is mid-frame                                      not supported, that input's rows are wrong until its next sof
FRAME written between input frames while an output frame is open               the open frame ends with its own W and H. Its rows that the inputs' new frames lack wait for no input and are
                                                                               mid-grey (Specification, section 5.4), and a slice whose source column the input's new rows lack is an overrun
                                                                               (Specification, section 3.6), mid-grey with the rest of its row. Its other rows wait for the rows of the inputs' new frames,
                                                                               also rows that an input's frame before lacked. The next frame, at the new height, starts from the next frame of each
                                                                               input whose present frame the open frame has already shown or passed, and counts no overrun for an input in step
                                                                               (Specification, section 5.4)
enable cleared and set again before the last beat of a frame is taken          no effect, the next frame keeps the decoder's last row tags (Specification, section 5.4)
PROBE while the decoder is fetching                                            kept and served when the decoder is idle, and a second PROBE to that decoder before then replaces it
LAT_CLEAR in the cycle of a latency update                                     order free, the monitor holds 0 or the new latency
progress update in the cycle a decoder classifies a row                        order free, the decoder sees the old or new progress
core status read in a cycle of a core reset assertion or release               order free, value before the reset or reset value
=============================================================================  =======================================================================================================================================

The time of a register access is the edge of its handshake, which for a
write is the later of its AW and W handshakes.

7. Resets
=========

7.1 Behaviour during reset
--------------------------

No port accepts a transfer while the logic behind it is in reset. The
cycles are given in the following table, counted in clk edges from the pin,
where edge 1 is the first clk edge after the reset pin changes. They are
simulation figures, and a synchronizer that resolves late in silicon adds
one clk cycle to a release, or one clk_axi cycle to the release or the
assertion at the AXI port.

==========  ============================================  ===============================  ==================================================
Reset       Ports                                         From                             Until
==========  ============================================  ===============================  ==================================================
core_rst_n  vinN_ready = 0                                by edge 4 after assertion        edge 140 after release at the earliest
core_rst_n  voutN_valid = 0                               by edge 4 after assertion        an enabled decoder has a row to send
core_rst_n  slot reads (rd_req_valid)                     by edge 4 after assertion        cfg_store_ready at the decoder pin, edge 139 after release
core_rst_n  rd_ret_valid = 0                              by edge 4 after assertion        the first grant, after the store is ready at edge 137
axi_rst_n   awready, wready, arready, bvalid, rvalid = 0  third clk_axi edge (5 or 6)      edge 13 or 14 after release, a clk_axi rising edge
==========  ============================================  ===============================  ==================================================

A transfer taken in the cycles before these limits is lost. A slice in
progress at a core reset is cut short at the input and at the output. An AXI
access in progress at an axi reset gets no response, and so does an access
whose handshake falls on either of the first two clk_axi edges after the
assertion. Of such an access only a PROBE or LAT_CLEAR pulse can remain, from
a write whose later handshake is at the first of these edges. The cfg ports
of the encoder change one cycle before those of the decoders, so
cfg_store_ready rises at edge 138 at the encoder pin and at edge 139 at the
decoder pins.

7.2 What each reset alone does
------------------------------

The effect of each reset alone on the ports and registers is given in the
following table. The minimum length of either reset is 16 clk cycles, held
at the pin.

==========  =====================================================  ===============================================================================================  ===============================================================================
Reset       Ports                                                  Registers                                                                                        Clocks
==========  =====================================================  ===============================================================================================  ===============================================================================
core_rst_n  video ports idle, then inputs discard beats until sof  RW registers kept, core status reads reset values, STORE reads 0 until the clear ends            clk_axi keeps its phase
axi_rst_n   AXI port idle, video ports keep running                RW registers to reset values, taken by each decoder at its next output frame start, status kept  clk_axi keeps its phase
both        all ports idle                                         all registers to reset values                                                                    clk_axi keeps running, and its phase is set 5 clk edges after the first release
==========  =====================================================  ===============================================================================================  ===============================================================================

7.3 First cycle after a reset
-----------------------------

The first accesses after each reset are handled as follows.

==============  ==========================================================  ===========================================================================================================================
Reset released  Access in the first cycle after release                     Outcome
==============  ==========================================================  ===========================================================================================================================
core_rst_n      vinN_valid = 1                                              not taken until vinN_ready rises, at edge 140 after release at the earliest, then beats without sof are taken and discarded
core_rst_n      AXI read of IN_STATUS, OVERRUNS, RETRIES, LATENCY or STORE  reset values, STORE = 0
core_rst_n      AXI write of any register                                   performed, the register block was not in reset
core_rst_n      PROBE write                                                 order free, served once the store is ready, or lost if the pulse reaches the decoder while it is still in reset
axi_rst_n       AXI read or write                                           held until the port is ready at edge 13 or 14, then performed, a read of an RW register returns its reset value
axi_rst_n       video ports                                                 unaffected
==============  ==========================================================  ===========================================================================================================================
