======================================
Frame-Store Splicer Specification
======================================

1. Design
=========

The splicer switches four genlocked 4K60 video inputs to four outputs at slice
boundaries without re-encoding. Each input slice of 64x8 pixels in 4:4:4 is
coded into a fixed slot of 4,096 bits. A band store keeps the last two slice
rows of every input, and each output is rebuilt from those slots through up to
four windows. A window is a rectangle of slices taken from one input.

The design has three levels. The top (``splicer``) holds the band store, the
read crossbar, the register block and the clock and reset logic. One encoder
partition (``encoder``) codes the four inputs. Four placements of one decoder
partition (``decoder``) each build one output. The kit is ASAP7, and the core
clock ``clk`` runs at 1.4 GHz (714 ps).

The following table gives the main figures of the design.

=============================  ============================================
Item                           Value
=============================  ============================================
Inputs and outputs             4 and 4, 8 samples of 10 bits per beat
Slice                          64x8 pixels, 3 components, 192 beats
Slot                           4,096 bits, 16 words of 256 bits
Band store                     4 banks of 128 slots, 40 macros
Placed cells (estimate)        30,000 top, 60,000 encoder, 4 x 60,000 decoder
SRAM macros                    49 (40 top, 5 encoder, 1 per decoder)
Read latency                   8 cycles without contention, limit 10
=============================  ============================================

2. Rates and Sizes
==================

A 4K frame of 3,840 x 2,160 pixels has 60 slices in a slice row and 270 slice
rows, 16,200 slices in all. At 60 frames per second an input delivers 972,000
slices per second, which is one slice every 1,440 cycles of ``clk``. Within
the active lines of a frame with 90 blanking lines in 2,250 the rate rises to
one slice every 1,383 cycles, and the row period falls from 86,400 to 82,963
cycles.

A slice holds 64 x 8 x 3 = 1,536 samples. A codec with 8 lanes takes one
sample per lane per cycle, so it needs 192 cycles for a slice. The encoder
codes all four inputs and is busy for 4 x 192 = 768 of every 1,440 cycles
(53%, or 56% of the 1,383 cycles during active lines). A decoder with 8 lanes
is busy for 192 of its 1,440 cycles, and with 4 lanes for 384.

The band store holds two slice rows of every input. Four inputs, two rows and
60 slices need 480 slots. Each of the four banks holds 8 payload macros of
256 words, 2,048 words or 128 slots, so the store has 512 slots. The slot
index in a bank has four bits of slice group (x / 4), which allows rows of up
to 64 slices.

The read data of a bank row crosses payload macros eastward on M6. A macro is
84 um tall, which gives 84 / 0.064 = 1,312 horizontal M6 tracks over it. The
nets that cross are 256 read data, 256 write data, 11 address and 2 control,
525 in all, or 40% of the tracks. The rest is left for power and blockages.

The following table collects the derived figures.

=====================================  ========================  ==========
Figure                                 Derivation                Value
=====================================  ========================  ==========
Cycles per slice per input (average)   1.4 GHz / 972,000         1,440
Cycles per slice per codec at 8 lanes  1,536 / 8                 192
Encoder load for four inputs           4 x 192 of 1,440          768
Row period                             60 x 1,440                86,400
Store slots used                       4 x 2 x 60 of 4 x 128     480 of 512
Tracks over a payload macro            84 um / 64 nm             1,312
Tracks used over a payload macro       256 + 256 + 11 + 2        525
=====================================  ========================  ==========

3. Slot Format and Memory Map
=============================

3.1 Beat order
--------------

A slice is sent as 192 beats. For each component (0 to 2), for each block from
left to right (0 to 7), for each row of the block (0 to 7), one beat carries
the 8 samples of that row. Sample j, counted from the left, is in
``data[10*j +: 10]``. The block index is b = 8 x component + block (0 to 23).
Outputs use the same order.

3.2 Slot
--------

A slot is 4,096 bits, held as 16 words of 256 bits. Slot bit i is bit
(i mod 256) of word i / 256. Substream s occupies bits start[s] up to
start[s+1] - 1, where start[0] = 0 and start[8] is the total length. Bits from
the total up to 4,095 are 0. At scale 31, start[1] to start[7] are all 288.
Because every substream at scales 0 to 30 is at least 2 bits long, start[7]
is at most 4,094 and fits 12 bits.

3.3 Descriptor
--------------

Each slot has a descriptor of 128 bits, held in two 128x64 macros side by side
(bits 63 to 0 in macro A, bits 127 to 64 in macro B). Its fields are given in
the following table.

=========================  ======================================================
Bits                       Field
=========================  ======================================================
0                          valid
8:1                        row tag
13:9                       scale
14 + 12(s-1) +: 12         start[s] for s = 1 to 7 (bits 97 to 14)
127:98                     zero
=========================  ======================================================

3.4 Band store addresses
------------------------

A slice at column x (slice index in its row) of input i goes to bank x mod 4.
The ring half h is bit 0 of the row tag. The addresses in the bank are formed
as shown in the following table.

=========================  ============================================  ========
Address                    Bits                                          Width
=========================  ============================================  ========
Slot index                 {i[1:0], h, x[5:2]}                           7
Payload word address       {slot[6:0], word[3:0]}                        11
Payload macro              word address [10:8], equal to {i, h}          3
Payload macro row          word address [7:0], equal to {x[5:2], word}   8
Descriptor address         slot[6:0], in both descriptor macros          7
=========================  ============================================  ========

Each payload macro therefore holds one ring half of one input, and each macro
pair (macros 2p and 2p + 1) holds both halves of input p.

3.5 Row tag and write order
---------------------------

The row tag of an input is an 8-bit count of the slice rows that the input
has completed since core reset. The first row after reset has tag 0. The tag
wraps at 256 and never restarts at a frame start. A row cut short by a start
of frame is not completed, so the next row takes the same tag.

The encoder writes a slot in this order: the descriptor with valid = 0 and the
new tag in its tag field, the 16 payload words from word 0, and the descriptor
with valid = 1. After core reset the top writes 0 to all 128 descriptors of
every bank, the four banks together in 128 cycles, before any input is ready
and before any read is granted.

3.6 Slot read
-------------

A decoder reads a slot as the descriptor (D1), the 16 payload words and the
descriptor again (D2), with exp the tag it expects. The outcome is given in
the following table, where the first matching line applies.

=================================  ===========================  ======================
D1                                 D2                           Outcome
=================================  ===========================  ======================
valid, tag = exp                   valid, tag = exp             slot used
invalid, or tag = exp - 2 mod 256  any                          not written, retried
valid, tag = exp                   invalid or other tag         overrun
valid, any other tag               any                          overrun
=================================  ===========================  ======================

A retry reads D1, the payload and D2 again. Every retry is counted. A fetch
for an input that becomes lost is abandoned, and its windows are mid-grey.
When D1 already decides a retry or an overrun, the decoder still takes the
remaining 17 returns of that fetch and discards them before it issues the
next read, because returns cannot be cancelled.
A decoder issues the 18 reads of a slot only when its staging memory has room
for the whole slot, so the time from D1 to D2 depends on arbitration alone.

4. Codec Arithmetic
===================

The arithmetic below is exact. The reference model, the encoder and the
decoder must give the same bits.

4.1 Transform
-------------

Samples are 10-bit unsigned and are level shifted to s = x - 512 (11 bits
signed). The transform uses the integer matrix C[k][n] (k frequency, n
position) with C[0][n] = 45 and C[k][n] = round(64 cos((2n + 1) k pi / 16))
for k = 1 to 7. The matrix is given in the following table. Its magnitudes
are exactly 63, 59, 53, 45, 36, 24 and 12.

=====  =====  =====  =====  =====  =====  =====  =====  =====
k      n = 0  1      2      3      4      5      6      7
=====  =====  =====  =====  =====  =====  =====  =====  =====
0      45     45     45     45     45     45     45     45
1      63     53     36     12     -12    -36    -53    -63
2      59     24     -24    -59    -59    -24    24     59
3      53     -12    -63    -36    36     63     12     -53
4      45     -45    -45    45     45     -45    -45    45
5      36     -63    12     53     -53    -12    63     -36
6      24     -59    59     -24    -24    59     -59    24
7      12     -36    53     -63    63     -53    36     -12
=====  =====  =====  =====  =====  =====  =====  =====  =====

For a block X[r][n] (row r, column n, level shifted), the forward transform is
done in two stages with arithmetic right shifts:

* row stage: T[r][k] = (sum over n of C[k][n] X[r][n] + 64) >>> 7
* column stage: Y[v][k] = (sum over r of C[v][r] T[r][k] + 64) >>> 7

T fits 12 bits and Y fits 14 bits, both signed. Coefficients are carried as
16 bits. Y[v][k] has vertical frequency v and horizontal frequency k. The DCT
emits one column k of a block per cycle, and lane v carries Y[v][k].

4.2 Substreams
--------------

The coefficients of a slice are ordered by block b (0 to 23) and then by
column k (0 to 7), so position p = 8b + k runs from 0 to 191. Substream v is
the sequence of lane v over these 192 positions.

4.3 Quantizer
-------------

The scale q runs from 0 (finest) to 31. With M = {16, 13, 11, 10} and
D = {16, 20, 23, 26}, scales 0 to 30 use:

* quantize: abs(l) = (abs(c) x M[q & 3]) >> (4 + (q >> 2)), with the sign of c
* dequantize: l = 0 gives 0, otherwise
  abs(c') = (((2 abs(l) + 1) x D[q & 3]) << (q >> 2)) >> 5, with the sign of
  l, then clamped to -32,768 to 32,767

4.4 Run-length code
-------------------

Each substream is coded as Exp-Golomb codes, written from bit b0 onward with
each code most significant bit first. The code ue(v) is N zero bits followed
by v + 1 in N + 1 bits, where N = floor(log2(v + 1)), so it is 2N + 1 bits
long.

For each nonzero level l at position p, with R zeros since the previous
nonzero level (or since position 0), the coder writes ue(R) and then
ue(2 abs(l) - 2 + n), where n is 1 for a negative level and 0 otherwise. If
the last nonzero level is before position 191, a final ue(Z) follows, with Z
the number of trailing zeros. An all-zero substream is ue(192), 15 bits.

The decoder reads ue(R) and advances the position by R. At position 192 the
substream ends. Otherwise it reads the level code, places the level at the
position and advances by one, and repeats until the position reaches 192.

4.5 Scale choice
----------------

The length of a substream at scale q is the sum of its code lengths, so the
estimate is exact. Each input keeps its last choice L, which is 16 after core
reset and is not changed by a start of frame. The eight candidates for its
next slice are cand[i] = clamp(L + off[i], 0, 30) with
off = {-6, -3, -1, 0, +1, +3, +6, +12}. With total(q) the sum of the eight
substream lengths at scale q, the chosen scale is the smallest candidate
with total(q) <= 4,096, or 31 if none fits. L then takes the chosen value,
31 included.

4.6 Scale 31
------------

Scale 31 codes the DC coefficient only. Substream 0 holds 24 codes of 12 bits,
one per block in block order, each clamp(Y[0][0] >>> 1, -2,048, 2,047) in two's
complement, most significant bit first. Substreams 1 to 7 are empty. The
decoder sets the DC coefficient to twice the code and all other coefficients
to 0, without dequantization.

4.7 Inverse transform
---------------------

With Z[v][k] the dequantized coefficients of a block, the decoder computes:

* column stage: U[r][k] = clamp16((sum over v of C[v][r] Z[v][k] + 64) >>> 7)
* row stage: V[r][n] = (sum over k of C[k][n] U[r][k] + 64) >>> 7
* sample = clamp(V[r][n] + 512, 0, 1,023)

clamp16 limits to -32,768 to 32,767. The sums need 25 bits signed. A mid-grey
slice has every sample at 512.

5. Frames, Windows and Splicing
===============================

5.1 Frame and progress
----------------------

The frame is W slices wide (1 to 64) and H slice rows high (1 to 511), from
the FRAME register. A beat with sof starts row 0, slice 0 of a new frame.
After row H - 1 the position wraps to row 0 with or without sof.

The top keeps the progress of every input: the index (0 to H - 1) and tag of
the last row it completed, a done flag (at least one row completed since core
reset) and a lost flag. A row is completed when the last descriptor write of
its last slice has been performed in the bank. The top updates the progress
only after its write pipeline, so a decoder never sees a row as completed
before its slots are in the macros.

5.2 Lost inputs
---------------

An input becomes lost when it completes no row for LOST_TIME cycles, or for
LOST_TIME + VBLANK_TIME cycles after completing the last row (H - 1) of a
frame. Without a completed row since reset the time counts from the end of
the descriptor clear. An input that completes a row is no longer lost. Lost
inputs are not fetched, and their windows are mid-grey.

The reset values of the time registers follow from the rates of section 2.
LOST_TIME is two row periods (2 x 86,400 = 172,800 cycles). VBLANK_TIME
(960,000 cycles) covers 90 blanking lines of a 2,250-line frame at 60 Hz
(933,333 cycles). TOLERANCE is eight slice periods (8 x 1,440 = 11,520).

5.3 Windows
-----------

Each output has four windows, and window 0 has the highest priority. A window
has an enable, an input, output columns x0 to x1, output rows y0 to y1 (all
inclusive) and a source column sx. Output slice (X, Y) in window w shows
slice (sx + X - x0, Y) of input w.input. Rows are never offset. A source
column of W or more, or an output slice in no enabled window, is mid-grey.

5.4 Row rule
------------

Output row Y uses the set U of inputs of the enabled windows that cover row Y.
The live inputs of U (not lost) form the set L. For each input the decoder
keeps an expected tag e with a valid bit. At the start of row Y every input
of L is classified from its progress (index, tag t, done) in one of three
ways: completed (with the tag to read), waiting, or overwritten.

With e valid, k = (t - e) mod 256 decides, as shown in the following table.

=============  =====================================
k              Class
=============  =====================================
0 or 1         completed, read with tag e
2 to 127       overwritten
128 to 255     waiting
=============  =====================================

With e not valid, the decoder uses d = (index - Y) mod H, as shown in the
following table. The index decides only when the decoder has no expected
tag, because with H below 4 the index alone cannot tell a row ahead from a
row behind.

============================================  ==================================
Condition                                     Class
============================================  ==================================
done = 0                                      waiting
d = 0                                         completed, tag t
d = 1 and H >= 3                              completed, tag t - 1
d = H - 1                                     waiting
any other d                                   overwritten
============================================  ==================================

When e is valid, a completed input whose index differs from
(Y + k) mod H has restarted its frame, and its e is cleared and the input is
classified again by index. A classification as completed or overwritten sets
e to the tag of row Y (for overwritten, t - d). At the end of every output
row e is incremented for every input whose e is valid, including rows that
do not use the input. e is cleared by core reset, when the input becomes
lost, and at an output frame start for an input that no enabled window of
the new frame uses.

Row Y starts when no input of L is waiting. Once any input of L is completed
for row Y, the decoder waits at most TOLERANCE cycles for the others. Inputs
still waiting then are late, and their windows in row Y are mid-grey. An
overwritten input has its windows in row Y mid-grey and counts one overrun.
If L is empty, row Y starts at once, and the windows of lost inputs are
mid-grey.

5.5 Overrun
-----------

A D1/D2 overrun in row Y makes the rest of row Y mid-grey and counts one
overrun. Later rows follow the row rule, so rows that are already overwritten
go out mid-grey until the decoder is back in step.

5.6 Output frames
-----------------

An enabled decoder sends every row of every frame in order, each slice as 192
beats, with vout_sof on the first beat of slice (0, 0). At each output frame
start it takes the enable, the frame size and the windows from the registers.
A disabled decoder keeps vout_valid at 0 and checks the enable in every cycle,
so enabling takes effect at once as a frame start.

6. Units and Pipelines
======================

6.1 Encoder
-----------

The encoder contains the units of the following table, in data-flow order.

===================  ==========================================================
Unit                 Function
===================  ==========================================================
ingress              four valid/ready ports, whole slices in round-robin order
dct                  row DCT, transpose, column DCT, 8 coefficients per cycle
cost                 8 lanes at 8 candidate scales, code lengths and lane sums
select               candidate totals, compare with 4,096, finest fit, starts
coefficient store    four 64x256 macros holding two slices
coder                quantizes at the chosen scale, run-length codes 8 lanes
packer               assembles the slot in one 64x256 macro (4 slots)
write port           sends descriptor and payload words to the band store
===================  ==========================================================

The ingress takes whole slices, round-robin among the inputs that are valid.
It starts an input's next slice only when that input's last choice L is
registered, because the candidates of the next slice depend on it. With a
source that is always valid, the 192 beats of a slice are accepted in 192
consecutive cycles.

A slice that receives no beat for 256 cycles is completed with mid-grey beats,
and the input is marked stalled. The beats of that slice that arrive later
are accepted and discarded, unless a beat with sof comes first. The stalled
flag clears when the input completes a slice normally. A sof beat in the
middle of a slice completes the partial slice with mid-grey in the same way
and then starts a new frame. After core reset each input discards beats until
a beat with sof.

The select unit is the worst logic path. Lane sums, candidate totals,
compares, the priority pick and the prefix sums of the starts each have a
pipeline stage of their own. The coefficient store is written and read in
alternate cycles. The packer builds the boundary words of substreams in
registers, because the slot macro has no write mask.

For every slice the write port sends 18 writes to bank x mod 4, at most one
per cycle. After the last slice of a row (x = W - 1) it sends a row done
event with the index, the tag and a flag for the last row of the frame, no
earlier than the last descriptor write of the row.

6.2 Top
-------

The top contains the band store, the read crossbar, the register block, the
descriptor clear and the clock and reset logic. Each bank has 8 payload macros
(fakeram7_256x256) as four pairs, with the pair registers in the channel
between the two macros of a pair, and 2 descriptor macros (fakeram7_128x64).
A bank allows one access per cycle, and the encoder write always has priority.

Every decoder has a request FIFO of 8 entries in the top, beside the decoder.
A FIFO presents its head to the arbiter of the head's bank for one cycle, then
waits for the registered grant or refusal before it presents that head again
or the next one. A bank arbiter serves the write first and then the presented
heads in round-robin order. A decoder therefore never has two requests
presented at once, and a returned credit follows every grant.

The read pipeline from a decoder's request register to its input register is
given in the following table. Without contention every read takes 8 cycles.

====  ==========================================  =================================
Edge  Register                                    Place
====  ==========================================  =================================
0     decoder request register (rd_req)           decoder, west edge
1     request FIFO of the decoder                 top, beside the decoder
2     bank arbiter and address register           top spine, bank row
3     pair input register                         channel of the macro pair
4     macro samples the address                   macro
5     pair read data register                     channel of the macro pair
6     bank read register (chain of 2:1 selects)   top spine, bank row
7     return register of the decoder              top, beside the decoder
8     decoder input register (rd_ret)             decoder, west edge
====  ==========================================  =================================

The macro output comes about 218 ps after edge 4. This figure rests on the
abstract, typical-only macro model and is an estimate until flat timing at
the slow corner confirms it. The 2 cycles between 8 and the limit of 10 are
kept for a repeater stage that the floorplan may need. Such a stage must be
added to all four banks alike, because a decoder's return register takes one
bank per cycle and relies on every bank having the same depth.

The pairs' read data goes through a chain of 2:1 selects in the pair
channels, so only 256 read nets cross each macro on the way to the spine.

All transfers between clk_axi and clk take place inside the register block,
between registers placed next to each other. Configuration then reaches the
partitions through clk pipeline registers, and status comes back the same
way.

6.3 Decoder
-----------

The decoder contains the units of the following table.

===================  ==========================================================
Unit                 Function
===================  ==========================================================
window scan          walks the output frame and finds the window, input and slot
fetch                issues reads, checks tags, up to 4 slots in flight
staging              one 64x256 macro holding 4 slots
lanes                DEC_LANES substream parsers and run-length decoders
inverse quantizer    one multiplier per lane
idct                 column IDCT, transpose, row IDCT
egress               8 samples per beat, valid/ready, output and skid register
===================  ==========================================================

A decoder starts with 8 read credits after reset, sends a request only while
it holds one, and gets one back with every grant. Returns arrive in request
order. For every read the decoder measures the cycles from the request
leaving its request register to the first returned word in its input
register, and keeps the largest value per bank since the last clear. A probe
makes an idle decoder (no fetch in progress) read the descriptor of slot 0 of
a named bank. With the inputs idle and the outputs disabled, the 16 probes
see no contention.

vout_ready drives the load enables of the output register and its skid
register directly, without a flop at the pin. This is the one exception to
the rule of section 10.1, and it keeps the ready path to one cycle.

7. Sizing Parameter DEC_LANES
=============================

DEC_LANES sets the number of coefficient lanes per decoder. It is planned at
8 and accepted from 4 to 8. It is never overridden at the top, and PARAMS and
sts_lanes report it. The slot format keeps eight substreams and the encoder
keeps 8 lanes. Lane l serves substreams l, l + DEC_LANES and so on, and keeps
a context for each, alternating per coefficient, so a full column reaches the
IDCT every ceil(8 / DEC_LANES) cycles.

The cycles per slice and the rate per lane for each value are given in the
following table. Only 4 and 8 balance the substreams and sustain one sample
per lane per cycle.

=========  ================  =============================
DEC_LANES  Cycles per slice  Samples per lane per cycle
=========  ================  =============================
8          192               1.00
5 to 7     384               0.80 to 0.57
4          384               1.00
=========  ================  =============================

8. Clocks, Resets and Modes
===========================

8.1 Clocks
----------

The clocks are given in the following table.

=======  =============================================  ========  ===========
Clock    Source                                         Period    Insertion
=======  =============================================  ========  ===========
clk      port clk                                       714 ps    646 ps max
clk_axi  clk divided by 2 in clock_divider, in the top  1,428 ps  765 ps max
=======  =============================================  ========  ===========

Skew is at most 120 ps within each clock. Setup uncertainty is 21 ps and hold
uncertainty 8 ps, and timing uses a 5% derate. clk_axi is synchronous to clk,
so paths between the two are timed without exceptions. Its sinks arrive about
100 to 200 ps after the clk sinks, which is why every crossing stays inside
the register block.

The divider is a toggle flop behind the clock_divider wrapper. Its phase is
set by a one-cycle clear at the end of a period in which both resets were
asserted together, as seen through two-flop synchronizers in clk. clk_axi
keeps running through every reset, so that the clk_axi synchronizer and the
register block see their reset, and a reset of either domain alone never
changes the phase. The axi_phase output is a clk flop with the same next
state as the divider, so it is 1 while clk_axi is high. In scan, test_mode
selects clk in place of clk_axi.

8.2 Resets
----------

core_rst_n resets the clk logic. It passes a two-flop synchronizer in clk
(asserted asynchronously, released synchronously) and two register stages,
and then reaches the partitions' rst_n pins and the top's clk logic, so every
partition leaves reset in the same cycle. axi_rst_n passes a synchronizer in
clk_axi and resets the register block. All other flops have synchronous
resets. test_mode bypasses the synchronizer flops.

The minimum length of either reset is 16 clk cycles. It must cover the
longest chain that a reset has to clear, which is given in the following
table. 16 cycles covers it four times over.

==========  ===================================================================
clk cycles  Chain
==========  ===================================================================
4           core: two register stages, partition pin flop, partition flops
4           axi: 2 clk_axi cycles, synchronizer output to the crossing registers
3           both together: synchronizer of the phase clear, divider flop
==========  ===================================================================

What each reset alone does is given in the following table.

=============  ==============================================================
Reset          Effect
=============  ==============================================================
core_rst_n     Resets the clk logic of the top and the partitions, the
               progress, the status and the latency monitors, and clears all
               descriptors after release. Register values and clk_axi are
               kept. Core status reads return reset values.
axi_rst_n      Resets the register block. FRAME, the time registers,
               OUT_ENABLE and the windows return to their reset values, and
               the decoders take them at their next output frame start. The
               clk logic and clk keep running.
both           As both rows above, and the divider phase is set as they end.
=============  ==============================================================

No port accepts a transfer while the logic behind it is in reset. The
interface description gives the cycles.

8.3 Modes
---------

The design has two modes, given in the following table.

=====  ===============================  ===============  ========================
Mode   Settings                         clk              I/O delay
=====  ===============================  ===============  ========================
func   scan_en = 0, test_mode = 0       714 ps           per port, section 10
shift  scan_en = 1, test_mode = 1       5 ns (200 MHz)   2 ns, inputs and outputs
=====  ===============================  ===============  ========================

Scan flops in ASAP7 have no asynchronous reset, so only the synchronizer
flops keep one, and test_mode bypasses them. Every chain stays inside its
level instance and holds at most 2,000 flops. Each level instance has 8
chains, on the ranges of the top's scan buses given in the following table.
The ranges may be resized from the flop counts after synthesis.

=============  ==============================
Instance       scan_in and scan_out bits
=============  ==============================
top            7:0
encoder        15:8
decoder k      16 + 8k +: 8 (23:16 to 47:40)
=============  ==============================

9. Floorplan and Power
======================

9.1 Floorplan
-------------

Data flows from west to east, and the floorplan follows it. The encoder sits
on the west edge, centred on the input pins. The band store fills the middle
as four bank rows with bank 0 to the south. Each row holds its 8 payload
macros as four mirrored pairs whose pins face a shared channel, where the
pair registers sit, and its two descriptor macros at the east end. A spine of
top logic about 60 um wide runs from north to south between the store and
the decoders and holds the arbiters, the request FIFOs and the return
registers. The four decoders are stacked on the east edge with decoder 0 to
the south. The register block sits in the north, by the AXI pins. Channels
between partitions are at most 12 um wide.

The sizes are estimated in the following table. Macro areas are those of the
abstract macro views, so the die size is an estimate, and the outline is set
from the first synthesis.

======================  ========================================  ============
Region                  Derivation                                Size
======================  ========================================  ============
decoder                 (8,600 + 1,556) um2 / 0.64                150 x 106 um
encoder                 (8,600 + 5 x 1,556) um2 / 0.62            140 x 190 um
bank row                4 x (2 x 33.25 + 15) + 16.72, 84 + 20     350 x 104 um
band store              32 x 2,793 + 8 x 361 = 92,266 um2         350 x 430 um
die, width              140 + 12 + 350 + 60 + 12 + 150            730 um
die, height             4 x 106 + 3 x 12 + register block         500 um
======================  ========================================  ============

Partitions are rectangles at a starting utilization of 64% (decoder) and 62%
(encoder). Partitions route signals to M6, with power straps on M5 and M6.
The top routes signals to M7, and M8 and M9 carry power only. At most 35% of
the cells are SLVT, and LVT is unrestricted.

9.2 Power
---------

Each partition has its own grid of M1 and M2 rails with straps on M5 and M6.
The top has the same rails and straps in its logic areas, and a grid of M8
and M9 straps over the whole die that feeds the partitions' M6 straps through
via stacks. The top is fed from an array of supply points on M9, which the
power grid script states and sign-off takes as its sources.

The static drop is at most 3% per rail. Because the drops of the two levels
add, 2% is given to the top and 1% to each partition.

The macro power used for the analysis is given in the following table. The
figures assume every macro is accessed in every cycle, which is well above
the real activity, and are estimates.

================  =========  ======  ========
Macro             Power      Count   Total
================  =========  ======  ========
fakeram7_256x256  3.0 mW     32      96 mW
fakeram7_128x64   1.0 mW     8       8 mW
fakeram7_64x256   2.0 mW     9       18 mW
all macros                   49      122 mW
================  =========  ======  ========

10. Budgets
===========

10.1 Partition I/O budget
-------------------------

Every partition port except clk, scan_en, test_mode and vout_ready is driven
by a flop at the pin or drives a flop at the pin, with at most a buffer in
between. An output may take 200 ps from the clock arrival at the launching
flop to the pin. An input may take 150 ps from the pin to the capture, setup
included. The top leg between the two gets the rest of the cycle, less the
uncertainty and a 5% derate taken on the whole cycle. Because every long wire
then runs between top registers, one budget holds for all four decoder
placements. The derivation is given in the following table.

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

The partition clock insertion is kept near 200 ps, so the top tree must reach
the partition clock pins within 646 - 200 = 446 ps.

10.2 Top port budgets
---------------------

The legs between the top ports and the partition pins are derived in the same
way and given in the following table.

=================================  ==================================  ========
Path                               Derivation                          Leg
=================================  ==================================  ========
vinN data, valid, sof to encoder   714 - 21 - 36 - 290 - 150           217 ps
encoder vinN_ready to port         714 - 21 - 36 - 200 - 290           167 ps
decoder vout data, valid, sof      714 - 21 - 36 - 200 - 320           137 ps
voutN_ready to register enables    714 - 320 - 21                      373 ps
s_axi inputs and outputs           1,428 - 21 - 71 - 785               551 ps
axi_phase flop to port             714 - 21 - 36 - 320                 337 ps
=================================  ==================================  ========

vout_ready is exempt from the flop-at-pin rule. Its 373 ps is shared as 223 ps
from the port to the decoder pin and 150 ps from the pin to the enables of the
output and skid registers, with the derate taken on the path delay. axi_phase
is timed on clk with an output delay of 320 ps, because an outside master
uses it as a clock enable in the next clk cycle.

11. Protocol Model Checks
=========================

The store protocol and the crossbar pipeline were checked in Murphi before
their RTL was written. ``make model`` generates and compiles each model and
runs it with a limit of 300 s, and fails on an error, a time-out or a
missing tool. It also runs six variants that each break one rule and must
fail.

11.1 Models
-----------

The store model has one writer and two decoders exchanging messages with one
bank. The writer writes the descriptor with valid = 0, the payload and the
descriptor with valid = 1, and then sends its row done event, which the top
turns into progress. The descriptors start with arbitrary contents and are
cleared before the store is ready. Each decoder classifies its rows with the
rule of section 5.4, reads D1, the payload and D2 of a slot as a burst, and
acts on the outcome table of section 3.6. A return of the wrong kind for the
decoder's state is an error. The model checks that a shown slot holds the
data of one row, was not read while the writer owned it, belongs to the
output row, and comes after every row shown or passed before. A liveness
property checks that every decoder can always finish rows.

The crossbar model advances all registers once per rule, so one rule is one
clock cycle. Each decoder may send a request to either bank in any cycle in
which it holds a credit, and the writer may take either bank in any cycle.
The model has the request registers, the request FIFOs with their head
register, the registered grants, the bank arbiters with write priority and
round-robin pointers, the read stages, the return registers and the credit
return pulses. It checks that every request is granted once and in order,
that no request is lost, that returns arrive in request order, that credits
are conserved, that the FIFO never overflows, and that every request can
still return from any state.

11.2 Results
------------

The runs are given in the following table. The times are for 4 threads.

=================  ==========================================  ==========  ======  ======
Run                Size                                        States      Time    Result
=================  ==========================================  ==========  ======  ======
crossbar           2 decoders, 2 banks, 2 credits              552,192     59 s    pass
store_rows2        2 decoders, H = 2, 2 payload words          3,312,610   30 s    pass
store_rows3        2 decoders, H = 3, 1 payload word           8,846,555   86 s    pass
=================  ==========================================  ==========  ======  ======

Two larger runs were made once by hand and are not part of ``make model``:
the crossbar with bank 1 one stage deeper than bank 0 passed (1,051,648
states, 119 s), and the store model at H = 3 with 2 payload words passed
(26,072,198 states, 281 s, too close to the limit to keep).

The fault variants are given in the following table. Each fails within a
second, and each failing trace is a bench case in the review table.

==============  ======================================================  =========================================
Variant         Rule broken                                             Failure
==============  ======================================================  =========================================
crossbar_hold   head presented until the registered grant arrives       request granted twice, after 4 cycles
crossbar_pop    head removed in the cycle it is presented               refused request lost
crossbar_skew   bank 1 two stages deeper than bank 0                    two banks return to one decoder at once
store_index     row classified by the progress index alone              H = 2, one input row shown twice
store_noclear   no descriptor clear after core reset                    H = 3, a slot from before reset shown
store_nodrain   next fetch issued as soon as D1 decides                 old return taken as the new D1
==============  ======================================================  =========================================

11.3 Findings and decisions
---------------------------

The models led to these decisions, which the sections above already state.

* With H below 4 the progress index cannot tell an input one row ahead from
  one row behind, so a decoder showed the same input row in two frames. The
  decoder therefore keeps an expected tag per input and uses the index only
  to start (section 5.4).
* A first version of that rule dropped the expected tag for rows outside the
  windows. A window starting below row 0 then showed an input row twice. The
  expected tag is now kept through every output row.
* Returns cannot be cancelled, so a fetch decided at D1 is drained before
  the next read (section 3.6).
* The descriptor clear is needed even though decoders fetch only completed
  rows. With H of 3 or more, an input that has completed only row 0 since
  reset is read with tag t - 1 for a window that starts at row H - 1, and
  that slot still holds a valid descriptor from before the reset. With the
  clear the fetch is retried until the input writes that slot, and the row
  is then counted as an overrun.
* The FIFO must wait for the registered grant (C4), and a refused head must
  stay at the head. The return register takes one bank per cycle, which is
  safe while bank depths differ by at most one stage, so repeater stages are
  added to all banks alike (section 6.2).

11.4 What the models leave out
------------------------------

The store model has one input with one slice per row, 2 payload words (1 at
H = 3) for 16, and tags that wrap at 8 for 256. Eight is the smallest wrap at
which the four outcomes of section 3.6 stay distinct. The writer is kept
less than half the tag range ahead of every decoder, which stands for a
decoder never being stalled for 128 input rows (about 7.9 ms). A longer
stall in the middle of a row is not covered, and after 256 input rows the
tags of the remaining slots of that row match again. Start of frame,
changes of FRAME, lost inputs, the genlock tolerance, several windows and
the probe are left out, and reads and writes meet at the bank in any order
rather than through the crossbar.

The crossbar model has 2 decoders, 2 banks and 2 credits for 4, 4 and 8. The
five stages between the address register and the return register are one
stage, because every bank has the same depth. Requests carry sequence
numbers in place of addresses and data. The descriptor clear, resets in
mid-traffic and the probe are left out.

12. Verification
================

The reference model of the codec and the splice writes the test vectors. The
top testbench is self-checking, and its workload run drives all four inputs at
full rate and reads all four outputs. It prints the figures of the following
table.

=========================  ================================  ===============
Figure                     Meaning                           Limit
=========================  ================================  ===============
enc_slice_cycles           cycles for the beats of a slice   192 at most
dec_slice_cycles           cycles per output slice           see section 7
dec_lanes                  DEC_LANES                         4 to 8
read_latency_cycles        largest monitor after 16 probes   10 at most
=========================  ================================  ===============
