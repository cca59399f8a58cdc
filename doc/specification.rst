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

=============================  ========================================================
Item                           Value
=============================  ========================================================
Inputs and outputs             4 and 4, 8 samples of 10 bits per beat
Slice                          64x8 pixels, 3 components, 192 beats
Slot                           4,096 bits, 16 words of 256 bits
Band store                     4 banks of 128 slots, 40 macros
Cells, planned                 30,000 top, 60,000 encoder, 4 x 60,000 decoder
Cells, synthesis (aed8b90)     46,434 top, 81,303 encoder, 59,195 per decoder
SRAM macros                    49 (40 top, 5 encoder, 1 per decoder)
Decoder lanes (DEC_LANES)      4, 384 cycles per slice
Read latency                   8 cycles without contention, limit 10
=============================  ========================================================

2. Rates and Sizes
==================

A 4K frame of 3,840 x 2,160 pixels has 60 slices in a slice row and 270 slice
rows, 16,200 slices in all. At 60 frames per second an input delivers 972,000
slices per second, which is one slice every 1,440 cycles of ``clk``. Within
the active lines of a frame with 90 blanking lines in 2,250 the rate rises to
one slice every 1,383 cycles, and the row period falls from 86,400 to 82,963
cycles.

A slice holds 64 x 8 x 3 = 1,536 samples. A codec takes one sample per lane
per cycle. The encoder has 8 lanes and takes the beats of a slice in 192
cycles. The ingress hands its port to the next input with the last ready of
a slice (section 6.1), so with all four inputs a slice occupies 192 cycles
and the encoder is busy for 4 x 192 = 768 of every 1,440 cycles (53%, or 56%
of the 1,383 cycles during active lines). A decoder has 4 lanes
(section 7) and needs 384 cycles for a slice, which is 27% of its 1,440
cycles.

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
Cycles per slice, encoder (8 lanes)    1,536 / 8                 192
Encoder load for four inputs           4 x 192 of 1,440          768
Cycles per slice, decoder (4 lanes)    1,536 / 4                 384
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

The encoder writes a slot in this order: the descriptor with valid = 0, the
16 payload words from word 0, and the descriptor with valid = 1. The first
descriptor write already carries the new tag, scale and starts, so the two
descriptor writes differ only in bit 0. After core reset the top writes 0 to
all 128 descriptors of every bank, the four banks together in 128 cycles.
The store is ready at the first clk edge after the last clear write has been
performed in the macros. No input is ready and no read is granted before
then. The cycles are given in section 8.2.

3.6 Slot read
-------------

A decoder reads a slot as the descriptor (D1), the 16 payload words from
word 0 and the descriptor again (D2), with exp the row tag of the output
row (section 5.4).
The outcome is decided when D2 returns. It is given in the following table,
where the first matching line applies.

===============================================  ===========================  ======================
D1                                               D2                           Outcome
===============================================  ===========================  ======================
valid, tag = exp                                 valid, tag = exp             slot used
invalid, or tag = exp - 2 mod 256, no later row  any                          not written, retried
valid, tag = exp                                 invalid or other tag         overrun
any other                                        any                          overrun
===============================================  ===========================  ======================

A decoder has four staging slots. It issues the 18 reads of a slot back to
back, as credits allow, and only once a staging slot is free for it, so the
time from D1 to D2 depends on arbitration alone. The reads of a slot are
always issued in full, even when D1 already decides the outcome, because
returns cannot be cancelled. Each return is matched to its read through a
queue of request tags, so the returns of a retried or overrun fetch are never
taken for those of another.

A later row is one that the input has completed after row exp. The decoder
sees it in the progress tag t of the input in the cycle in which D1 returns,
when (t - exp) mod 256 is 1 to 127. Every write of a row is performed before
the row is counted (section 5.1), so a slot that does not hold exp by then
will never be written with exp. Its slice is an overrun (section 5.5) and is
not counted as a retry. This is the case of a slot that the input's rows no
longer have, after FRAME was made narrower while an output frame was open, or
of a slot that the input has not written since core reset.

A retried slot is read again in full (D1, payload and D2) as the oldest slot
waiting to be issued. Retries therefore end once the input completes the row
after exp. If the input of a retried slot is lost when its D2 returns, the
slice is mid-grey and no retry is counted. Every other retry is counted once.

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

The frame is W slices wide (1 to 64) and H slice rows high (3 to 511), from
the FRAME register. H must be 3 or more, because the row rule of section 5.4
reads an input one row ahead as completed and one H - 1 rows ahead as
waiting. The behaviour with H below 3 is not specified. A beat with sof
starts row 0, slice 0 of a new frame. After row H - 1 the position wraps to
row 0 with or without sof.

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
frame. An input is lost while the time since its last completed row, or
since the core release, is at least that limit, so a write that raises the
limit above the time passed ends it. An input that completes a row is no
longer lost. Lost inputs are not fetched, and their windows are mid-grey.

The reset values of the time registers follow from the rates of section 2.
LOST_TIME is two row periods (2 x 86,400 = 172,800 cycles). VBLANK_TIME
(960,000 cycles) covers 90 blanking lines of a 2,250-line frame at 60 Hz
(933,333 cycles). TOLERANCE is eight slice periods (8 x 1,440 = 11,520).

5.3 Windows
-----------

Each output has four windows, and window 0 has the highest priority. A window
has an enable, an input, output columns x0 to x1, output rows y0 to y1 (all
inclusive) and a source column sx. Output slice (X, Y) in window w shows
slice (sx + X - x0, Y) of input w.input. Rows are never offset. The enabled
window of highest priority that covers the slice decides it. If its source
column sx + X - x0, taken as a full sum without wrap, is W or more, the slice
is mid-grey, and lower windows are not consulted. An output slice in no
enabled window is mid-grey. The first output frame after core reset shows
input frame 0 when the registers are written before the first sof.

5.4 Row rule
------------

A decoder starts each output row once the inputs it needs have written that
row. Output row Y uses the set U of inputs named by the enabled windows whose
rows y0 to y1 include Y. Only the rows of a window are compared, so a window
whose columns lie outside the frame, or whose source columns are all W or
more, still puts its input in U. The row waits for the set P of inputs, which
is the live inputs of U. If no enabled window covers row Y, P is every live
input instead, which keeps the output frame in step with the inputs.

H in this section is the height of the input's present frame, which is the
height in FRAME while the input's index is 0, and FRAME's present height
while the input is lost or has completed no row since core reset. FRAME is
written only between input frames, so an input that has not begun a frame
since a FRAME write still has the old height, and H can differ from the
height of the open output frame. An input whose index is below Y while Y is
H or more lacks row Y, because its frame has no such row, and it is left out
of P for row Y. E is the height of the input's frame before the present one,
which the decoder takes from H as the input's index returns to 0. It is
FRAME's present height while the input is lost or has completed no row since
core reset.

For every input the decoder keeps the tag of the last row that it took from
that input, with a valid bit. For each input of P with progress (index, tag
t, done) the decoder computes the distance d, which is index - Y when index
is Y or more and index - Y + E otherwise, and the row tag r = (t - d) mod
256, which is the tag of row Y if the input is d rows ahead. An input whose
index is below Y while Y is E or more has not yet written row Y, because its
frame before had no such row. With the step
s = (r - last tag) mod 256, the row tag is newer when the valid bit is
clear, when index is Y or more while Y is E or more, or when s is 1 to 127
and s is not (1 - H') mod 256. H' is H when index is Y or more and E
otherwise. The last condition refuses row Y of the input frame before, which
the step alone would pass when H' is 130 to 255 or 386 to 511. At H' = 256
both rows have the same step, and that condition is dropped. The second
condition takes row Y of the first input frame that has it after a shorter
one, whatever the last tag.
The input is then classified as shown in the following table, where the
first matching line applies.

==========================================  ===========
Condition                                   Class
==========================================  ===========
done = 0, or r is not newer                 waiting
index below Y while Y is E or more          waiting
d = 0 or d = 1                              completed
d = 2 to H' - 2, valid bit set              overwritten
any other d                                 waiting
==========================================  ===========

Row Y starts as soon as no input of P is waiting. Once at least one input of
P is completed or overwritten, the decoder waits at most TOLERANCE cycles for
the others, counted from the first cycle in which one is, and started again
whenever none is. The inputs still waiting then are late. If P is empty, row Y
starts at once. This is the case when every input of U is lost or lacks row
Y, or when no window covers row Y and no live input has the row. The decoder evaluates the rule in
every cycle while it waits.

At the start of row Y the decoder acts as follows:

* Every input of P that is completed or overwritten takes r as its last tag
  and sets its valid bit.
* Every other input, late ones and those that lack row Y included, adds one
  to its last tag. An input that lacks row Y adds nothing once its last tag
  is 127 steps past t, because one more step would read as a tag behind t.
* The windows of a completed input of U are fetched with row tag r
  (section 3.6).
* The windows of an input of U that is overwritten, late, lost or lacks
  row Y are mid-grey for the whole row.
* Each overwritten input of U counts one overrun. An input of P that is not
  in U is never counted.

The last tag of an input therefore follows the output row by row, also through
rows that do not wait for the input, and a row of an input in step with the
output gives a step of 1. It keeps step with the input's tags only while the
output frames and the input's frames have one height. Rows that the input
lacks go out at the decoder's pace rather than the input's, so they can take
the last tag past t. A frame start that changes the height, or that follows
an output frame in which the input completed row 0 of a frame of another
height or lacked a row after the last row taken from it, therefore checks the
last tag against the input's present frame, whose row 0 has the tag
f = (t - index) mod 256. If (last tag - f) mod 256 is less than H, the output
has already reached that frame, and if (last tag - t) mod 256 is 1 to 127, it
has passed the input. In either case the last tag becomes (f + H - 1) mod 256,
the tag of the frame's last row, so that row 0 waits for the input's next
frame. At H = 256 the refused step is dropped, so such a frame start clears
the valid bit instead.
Core reset clears the valid bit. It is also cleared in every cycle in which
the input is lost, and in every cycle between frames in which the decoder's
enable is 0. The decoder is between frames from the edge at
which vout takes the last beat of a frame until the next frame start, and it
samples the enable there as at a frame start (section 5.6). An enable that is 0
only before that last beat therefore clears nothing. A lost input may come back
with a new frame phase, and a disabled output loses step with every input, so
the next row that uses the input is classified without a last tag.

An input that is H - 1 rows ahead cannot be told from one that is one row
behind, so row Y then waits for row Y of the next input frame and counts no
overrun. The tag test keeps a decoder that gets ahead of an input, for example
by passing rows of lost inputs at once, from taking the same input row twice
while the input's valid bit is set. After the bit is cleared, the first row
taken from the input may be one that the output showed before.
With the valid bit clear, an input that is 2 to H - 2 rows away may be behind
the output as well as ahead of it, so it waits and no overrun is counted. An
output that starts without last tags, after core reset or after it was
disabled, therefore waits until each input of P comes round to its row, or
until TOLERANCE has run out after another input of P completed it. This also
brings a newly enabled output into step with the frames of its inputs. Only an
input with the valid bit set is classified as overwritten. At H = 256 this
includes a live input that the output has passed by 2 or more rows, because
row Y of the input frame before then has a step of 1.

5.5 Overrun
-----------

A D1/D2 overrun of a slice in row Y makes that slice and every later slice of
row Y mid-grey, including slices already fetched, and counts one overrun.
A slice that an earlier overrun in its row has made mid-grey is not read
again, and its own overrun or retry, if its D2 still returns, is counted as
section 3.6 gives.
Later rows follow the row rule, so rows that are already overwritten go out
mid-grey until the decoder is back in step.

5.6 Output frames
-----------------

An enabled decoder sends every row of every frame in order, each slice as 192
beats, with vout_sof on the first beat of slice (0, 0). The first beats of two
successive slices are presented at least 192 x ceil(8 / DEC_LANES) = 384 clk
cycles apart when vout_ready stayed high through the earlier slice, for
mid-grey slices as well, so every slice of a row goes out at the same pace.
The decoder spaces the first beats as it loads them for the output, so a
first beat held behind a stalled beat is presented late, and the next may
follow sooner.

The window scan issues a slice only while fewer than four of the slices it has
issued, mid-grey ones included, are still waiting for their last beat to be
taken at vout. Four is the number of staging slots, so the fetch always has a
slot for an issued slice, and with vout_ready high the decoder still sends one
slice every 384 cycles. A row is judged as soon as the last slice of the row
before has been issued, while up to four issued slices still wait at vout,
so it is judged at most four slices before its first slice goes out, however
long vout_ready has been low.

A new output frame starts only after the last beat of the frame before has
been taken. The decoder then takes the enable, the frame size and the
windows as its configuration ports show them at the first clk edge after the
edge at which vout takes that beat. A disabled decoder, and a decoder after
core reset, keeps vout_valid at 0 and starts a frame at the first edge at
which its enable and the store's ready are both 1, with the values sampled
at that edge. Disabling takes effect at the end of the frame in progress.

The first slice of a frame is judged, fetched and decoded only after the
frame start. With that row complete at every input of P and no read
contention, the first beat of a frame therefore follows the last beat of the
frame before by less than 192 cycles, about 130 cycles in the decoder
bench.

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
consecutive cycles. The port passes to the next input with the last ready of
a slice, so slices of different inputs start 192 cycles apart. A source may
hold that last beat back. The next input's port then takes at most two beats
into its buffer and keeps ready low until the slice before is complete, and
the ingress reads only the input at the head of its queue, so slices still
reach the transform whole and one input at a time.

A slice that receives no beat for 256 cycles is completed with mid-grey beats,
and the input is marked stalled. These cycles are counted only while the slice
is at the head of the queue, so the wait of a slice granted at the last ready
of another does not count. The beats of that slice that arrive later are
accepted and discarded, unless a beat with sof comes first. The stalled flag
clears when the input completes a slice normally. A sof beat in the middle of
a slice also completes the partial slice with mid-grey, but leaves the stalled
flag as it is, and the sof beat then starts the input's next slice as slice 0
of row 0. The filled slice keeps its own position, so unless it was the last
slice of its row, that row is not completed and its tag passes to row 0 of the
new frame. After such a sof beat the input keeps the port, with its ready
low, until the choice of the filled slice is registered, which takes less than
the 256 cycles of a stall. A further sof beat, right after the first or later
in the new slice, cuts that slice in the same way, and the input keeps the
port until the slice of its last sof beat has been taken whole. A sof beat
taken at the last ready of a slice arrives after the port has passed on, so
the slice of the next input is taken first and the new slice follows before
any other. That grant to the input with sof leaves the round-robin turn where
it was. After core reset each input discards beats until a beat with sof.

While an input discards beats, its port raises ready only for a beat that the
source already offers, seen in the pin register after a cycle without ready,
and only if that beat has no sof. Discarded beats are therefore taken at most
one every three cycles. A sof beat is left at the source until the input's
next slice is granted, so that slice then arrives without a gap.

The encoder registers rst_n once at its pin. That register clears the ready
flops of the ports, and the rest of the encoder leaves and enters reset one
cycle later, so no ready is high in a cycle in which the logic behind it is
in reset.

The select unit is the worst logic path. Lane sums, candidate totals,
compares, the priority pick and the prefix sums of the starts each have a
pipeline stage of their own. The coefficient store is written and read in
alternate cycles. The packer builds the boundary words of substreams in
registers, because the slot macro has no write mask.

For every slice the write port sends 18 writes to bank x mod 4, at most one
per cycle. After the last slice of a row (x = W - 1) it sends a row done
event with the index, the tag and a flag for the last row of the frame, one
cycle after the last descriptor write of the row.

6.2 Top
-------

The top contains the band store, the read crossbar, the register block, the
descriptor clear and the clock and reset logic. Each bank has 8 payload macros
(fakeram7_256x256) as four pairs, with the pair registers in the channel
between the two macros of a pair, and 2 descriptor macros (fakeram7_128x64).
A bank allows one access per cycle, and the encoder write always has priority.

An encoder write is performed in the macros at the fifth clk edge after the
encoder's write register. The write data crosses a bank row in two register
stages, one where it enters the row and one midway along it, and the access
takes a second register in the write port, so data and address meet at the
pair registers. The row done event is delayed by the same five edges before
it updates the progress, so the progress ports of the decoders change 3
cycles after the last descriptor write of the row has been performed.

Every decoder has a request FIFO of 8 entries in the top, beside the decoder,
of which the head register is one. A FIFO presents its head to the arbiter of
the head's bank for one cycle, and in the next cycle it sees the registered
grant or refusal. A granted head is replaced by the next entry, and a refused
head is presented again in the cycle after. A decoder therefore never has two
requests presented at once and gets at most one grant every 2 cycles, and a
credit pulse follows every grant. A bank arbiter serves the write first and
then the presented heads in round-robin order, starting after the decoder
last granted. Reads are refused until the descriptor clear has ended.

Each refusal delays a read by 2 cycles, so a read that meets one write on its
bank returns at a latency of 10. A descriptor read returns the descriptor in
rd_ret_data[127:0], and bits 255:128 are 0.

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
partitions through clk pipeline registers. The link of the encoder has one
register stage. The link of each decoder has a relay register and a pin
register, because the register block in the north is up to 552 um from
decoder 0, so the decoders see configuration and cfg_store_ready one cycle
after the encoder. Progress and status take one register in each link.

6.3 Decoder
-----------

The decoder contains the units of the following table. It registers rst_n
once at its pin, and all its logic is reset from that register. The pin
registers of the control inputs (rd_req_credit, rd_ret_valid, cfg_enable,
cfg_store_ready, cfg_win_enable, cfg_in_done, cfg_in_lost, cfg_probe and
cfg_lat_clear) have no reset, so that only a buffer lies between pin and
register. A second copy of the reset register masks their outputs, which
gives the same values in every cycle as a reset at the pin register.

===================  ===========================================================
Unit                 Function
===================  ===========================================================
window scan          walks the output frame, at most four slices ahead of vout
fetch                issues reads, checks tags, up to 4 slots in flight
staging              one 64x256 macro holding 4 slots
lanes                DEC_LANES substream parsers and run-length decoders
inverse quantizer    one multiplier per lane
idct                 column IDCT, transpose, row IDCT
egress               8 samples per beat, valid/ready, output and skid register
===================  ===========================================================

A decoder starts with 8 read credits after reset, sends a request only while
it holds one, and gets one back with every grant. Returns arrive in request
order. For every read the decoder measures the cycles from the request
leaving its request register to the returned word in its input register, and
keeps the largest value per bank since the last clear. A probe makes an idle
decoder (no slot being issued or waiting for returns, no read outstanding)
read the descriptor of slot 0 of a named bank. A probe that arrives while the
decoder is busy waits, and a second one before it is served replaces it. With
the inputs idle and the outputs disabled, the 16 probes see no contention.

vout_ready drives the load enables of the output register and its skid
register directly, without a flop at the pin. This is the one exception to
the rule of section 10.1, and it keeps the ready path to one cycle.

7. Sizing Parameter DEC_LANES
=============================

DEC_LANES sets the number of coefficient lanes per decoder. It is accepted
from 4 to 8 and is set to 4, which is the decoder's default, and the top
never overrides it. PARAMS and sts_lanes report it. The slot format keeps
eight substreams and the encoder keeps 8 lanes. Lane l serves substreams l
and l + DEC_LANES and keeps a context for each, alternating per coefficient,
so a full column reaches the IDCT every ceil(8 / DEC_LANES) cycles.

The value was chosen from the decoder's synthesized size, given in the
following table. Of the values 4 to 8, 4 lanes come nearest the planned
60,000 cells. The figures are those of the RTL of commit de11bdf. The 8-lane
decoder is built outside sign-off by ``make decoder-lanes8``, which
synthesizes it and runs the decoder bench on it. All twelve runs of the
bench and the eight of the second bench in the decoder's sign-off
configuration pass there, at 192 cycles per slice. ``make decoder-lanes5``
runs the same bench runs at five lanes, where they pass at 384 cycles per
slice.

=========  =========  ============================
DEC_LANES  Cells      Source
=========  =========  ============================
4          65,330     synthesis at de11bdf
8          73,942     make decoder-lanes8
=========  =========  ============================

The cycles per slice and the rate per lane for each value are given in the
following table. Only 4 and 8 balance the substreams and sustain one sample
per lane per cycle. At 4 lanes a decoder needs 384 of the 1,440 cycles in
which an input delivers a slice.

=========  ================  =============================
DEC_LANES  Cycles per slice  Samples per lane per cycle
=========  ================  =============================
4          384               1.00
5 to 7     384               0.80 to 0.57
8          192               1.00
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
so paths between the two are timed without exceptions, and data passes
between them without synchronizers. clk_axi has a tree of its own, and the
skew limit does not bound the offset between its sinks and those of clk, so
a path between the two clocks takes that offset on top of its own delay.
The register block is the only logic on clk_axi apart from the reset
synchronizer of axi_rst_n (section 8.2), and it holds the clk register of
every transfer as well, so every data path between the two clocks is a
short one inside the block (section 6.2).

The divider is a toggle flop behind the clock_divider wrapper. It keeps
toggling through every reset, so that the clk_axi synchronizer and the
register block see their reset. Its phase is set by a one-cycle clear in the
third clk cycle after the two resets, as seen through their two-flop
synchronizers in clk, stop being asserted together, that is after the first
of them is released. The clear is formed from two flops that follow the
synchronizers' conjunction, so the divider's data pins change only at clock
edges even when a reset is asserted during the clear; coming one clk_axi
period after the synchronizers' release, it leaves the divider's phase
against that release as it would be one period earlier. The clear holds
clk_axi low for one more clk cycle. A reset of
either domain alone never changes the phase. The axi_phase output is a clk
flop with the same next state as the divider, so it is 1 while clk_axi is
high. In scan, test_mode selects clk in place of clk_axi.

8.2 Resets
----------

core_rst_n resets the clk logic. It passes a two-flop synchronizer in clk
(asserted asynchronously, released synchronously) and two register stages,
and then reaches the partitions' rst_n pins and the top's clk logic, so every
partition leaves reset in the same cycle. Each partition registers rst_n once
at its pin. All other flops have synchronous resets. test_mode bypasses the
synchronizer flops.

axi_rst_n resets the register block through a two-flop synchronizer in
clk_axi and a plain clk_axi register behind it. The AXI handshake outputs
(awready, wready, arready, bvalid and rvalid) come straight from flops, which
that register clears. The rest of the register block takes the reset one
clk_axi edge later, so the port stops accepting before the first edge at
which the logic is in reset and starts again at the first edge at which it is
out. The release of the synchronizer is held back by a copy of axi_rst_n
synchronized in clk and delayed by four clk flops, the last of which changes
only at a clk edge at which clk_axi falls. The clk_axi synchronizer therefore
clocks in its reset even where the divider phase was set only as the resets
ended, and simulation and silicon release it in the same cycle.

When axi_rst_n is asserted, the handshake outputs are 0 from the third
clk_axi edge after the pin falls (clk edge 5 or 6) onward. A handshake at
either of the first two clk_axi edges can still complete, and its access is
lost because the register logic is reset at the third edge and no response
is given. A write whose later handshake is at the first of these edges is
performed before the reset, so a PROBE or LAT_CLEAR pulse from it can still
reach the decoders. These edges are simulation figures. The plain register
samples the asynchronous assertion, so in silicon it can take it one clk_axi
edge late, and the outputs are then 0 from the fourth edge.

The release of each reset reaches the logic at the clk edges given in the
following table, where edge 1 is the first clk edge after the pin rises. The
figures are from simulation. A synchronizer that resolves late in silicon
adds one clk cycle, or one clk_axi cycle for the register block.

==========  =========================================================  ========
Reset       Event                                                      clk edge
==========  =========================================================  ========
core_rst_n  top clk logic released                                     4
core_rst_n  decoder logic and encoder ready flops released             5
core_rst_n  encoder logic other than the ready flops released          6
core_rst_n  last descriptor clear write performed in the macros        136
core_rst_n  store ready at the top (arbiters and links)                137
core_rst_n  cfg_store_ready at the encoder pin                         138
core_rst_n  cfg_store_ready at the decoder pins                        139
core_rst_n  first cycle in which vinN_ready can be 1                   140
axi_rst_n   AXI handshake outputs can be 1 (7th clk_axi rising edge)   13 or 14
both        divider phase set, counted from the first release          5
==========  =========================================================  ========

The minimum length of either reset is 16 clk cycles at the pin. The core
assertion reaches every core flop by the fifth clk edge. The register logic
is in reset from the third clk_axi edge, so a pulse of 16 clk cycles holds it
in reset for at least six clk_axi edges before the release starts.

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
               clk logic and clk_axi keep running.
both           As both rows above, and the divider phase is set as the first
               of them ends.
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
level instance and holds at most 2,000 flops. The chains are sized from the
flop counts of the first synthesis, about 17,400 in the top and 20,500 in
the encoder, and use the ranges of the top's 54-bit scan buses given in the
following table.

=============  ======  ==============================
Instance       Chains  scan_in and scan_out bits
=============  ======  ==============================
top            10      9:0
encoder        12      21:10
decoder k      8       22 + 8k +: 8 (29:22 to 53:46)
=============  ======  ==============================

9. Floorplan and Power
======================

9.1 Floorplan
-------------

Data flows from west to east, and the floorplan follows it. The encoder sits
on the west edge, centred on the input pins, behind a channel of rows about
5 um wide that holds the buffers of the video ports. The band store fills the middle
as four bank rows with bank 0 to the south. Each row holds its 8 payload
macros as four mirrored pairs whose pins face a shared channel, where the
pair registers sit, and its two descriptor macros at the east end. A spine of
top logic about 56 um wide runs from north to south between the store and
the decoders and holds the arbiters, the request FIFOs and the return
registers. The four decoders are stacked on the east edge with decoder 0 to
the south, with a channel of rows about 5 um wide between them and the
core's edge for the buffers of the output ports. The register block sits in
the north, by the AXI pins. Channels between partitions are at most 12 um
wide.

The sizes planned from 60,000 cells per partition are given in the following
table, with 8,600 um2 of cells for 60,000 cells. Macro areas are those of the
abstract macro views, so the die size is an estimate, and the outline is set
from the first full synthesis.

======================  ========================================  ============
Region                  Derivation                                Size
======================  ========================================  ============
decoder, planned        (8,600 + 1,556) um2 / 0.64                150 x 106 um
encoder, planned        (8,600 + 5 x 1,556) um2 / 0.62            140 x 190 um
bank row                4 x (2 x 33.25 + 15) + 16.72, 84 + 20     350 x 104 um
band store              32 x 2,793 + 8 x 361 = 92,266 um2         350 x 430 um
die, width              140 + 12 + 350 + 60 + 12 + 150            730 um
die, height             4 x 106 + 3 x 12 + register block         500 um
======================  ========================================  ============

Synthesis at commit aed8b90 gives 81,303 cells (12,301 um2) for the
encoder, 59,195 cells (8,628 um2) for a decoder at 4 lanes and 46,434 cells
(7,808 um2) for the top's own logic. The outlines are set from these areas at the starting
utilization, and the placed levels of runs P22 to P24 have dies of
188.8 x 188.7 um (encoder), 159.9 x 112.6 um (decoder) and 806.4 x 506.9 um
(top). The encoder is about 34% larger in area than planned, and the die is
about 76 um wider. The Floorplan and Placement notes, sections 2 and 3,
derive these sizes. From run P37 the encoder stands 4.80 um further east,
behind the video ports' channel, and the channel between the encoder and
the band store is 3.84 um narrower, so that the top stays within the outline
of section 13 (806.40 um wide from run P37.6, 805.44 um in release 1.0).

Partitions are rectangles at a starting utilization of 64% (decoder) and 62%
(encoder). Partitions route signals to M6, with power straps on M5 and M6.
The top routes signals to M7, and M8 and M9 carry power only. At most 35% of
the cells are SLVT, and LVT is unrestricted.

9.2 Power
---------

Each partition has its own grid of M1 and M2 rails with straps on M5 and M6.
The top has the same rails and straps in its logic areas, M7 straps, and a
grid of M8 and M9 straps over the whole die that feeds the partitions' M6
straps through via stacks. The M8 and M9 straps are 2.0 um wide at 4 um
steps, so that every bump pad of the 36 um array covers two straps of its
own net, and over the partitions the M7 straps come at twice the density of
the top's logic areas. The top is fed from an array of supply points on M9,
under each pad on the straps of its net, which the power grid script states
and sign-off takes as its sources.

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
between, and the top meets it with a register beside the pin or with a top
port. An output may take 200 ps from the clock arrival at the launching
flop to the pin. An input may take 150 ps from the pin to the capture, setup
included. The top leg between the two gets the rest of the cycle, less the
uncertainty and a 5% derate taken on the whole cycle. The derivation is
given in the following table.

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

The partition constraints give the budgets as external delays from the mean
clock arrival at the partition's registers, in four parts.

* The latest output arrival is 714 - 200 - 21 = 493 ps at every output. The
  uncertainty is charged once, to the top leg.
* The latest input arrival is the latest arrival that the top brings to the
  pin, over every placement of the partition and both runs named below, at
  the slow corner, plus 15 ps for later changes of the top's layout, rounded
  up to a multiple of 5 ps. With the tree of run P37 this lowered the
  maximums by up to 65 ps, and the room it leaves holds the hold buffers
  that the new minimums ask. It is at most 714 - 150 - 21 = 543 ps, so that
  the partition keeps at least its 150 ps.
* The earliest input arrival is set by the top's launch at the fast
  corner, with the early derate on the launching clock and the late derate
  on the partition's mean. With the tree of run P37.6, a top register
  beside a decoder pin is clocked up to 74 ps before the decoder's mean,
  and its data reaches the pin from 40 ps before that mean. A top port has
  a minimum external delay of 0 ps from the top's mean arrival. Each
  minimum lies below the earliest arrival found at any placement in both
  runs, by 6 to 13 ps where the partition's final stage holds that much.
  The encoder's video inputs keep -28 ps, the earliest that the encoder's
  window at the fast and the slow corner holds at its sign-off, and the
  top of run P38.9 brings them from -28.2 ps (listed as open). The
  partition pads its input paths for hold against these minimums, and the
  top's own padding of port paths leaves partition pins to them.
* The earliest output arrival is set by the top's capture register. The
  budget allows its clock up to 30 ps after the encoder's mean and 27 ps
  after the decoder's at the fast corner, and with its hold time of up to
  8 ps an output must not change before 38 ps (encoder) or 35 ps (decoder)
  after that mean. The encoder's 38 ps is the most that its final stage
  holds, since its outputs keep less than one hold buffer of setup slack,
  and run P38.2's capture clock of 30.3 ps would need 0.3 ps more. An
  output that reaches a top port needs only the top port's 0 ps.

The arrivals come from flat timing of the routed layouts of runs P37.6 and
P38.2, whose top trees placed the top's registers 25 to 30 ps apart against
the partitions (Frame-Store Splicer Flat Timing, section 5). They were read
with ``scripts/port_budgets.py`` from the partition port reports of the
fast and slow functional sessions, and are given, with the budgets derived
from them, in the following table. Each arrival column gives the earlier or
later of the two runs. Negative values lie before the mean arrival.

========================  ========  ==============  ============  ==========  ===========
Ports                     Top end   Earliest FF     Latest SS     Minimum     Maximum
========================  ========  ==============  ============  ==========  ===========
encoder cfg_*             register  -19.0           339.6         -30 ps      355 ps
encoder rst_n             register  -12.6           317.8         -25 ps      335 ps
encoder vin*              port      -28.7           436.6         -28 ps      455 ps
encoder scan_in*          port      +10.7           245.6         0 ps        260 ps
decoder cfg_*             register  -36.9           353.4         -45 ps      370 ps
decoder rd_*              register  -40.1           397.8         -50 ps      415 ps
decoder rst_n             register  -29.7           158.8         -40 ps      175 ps
decoder scan_in*          port      -27.7           415.9         -40 ps      435 ps
decoder vout_ready        port      -39.0           345.1         -45 ps      385 ps
encoder outputs to top    register  +30.3           (clock)       -38 ps      493 ps
registers
decoder outputs to top    register  +19.1           (clock)       -35 ps      493 ps
registers
outputs to top ports      port      (no register)   (clock)       0 ps        493 ps
========================  ========  ==============  ============  ==========  ===========

For an output to a top register, the earliest column holds the capture
register's latest clock arrival. Every maximum but that of ``vout_ready`` lies
14 to 20 ps above the latest arrival, and ``vout_ready`` keeps the 385 ps of
its own budget below. The shift mode takes the same minimums, with 2,000 ps
as the maximum at every port. ``make port-budgets`` judges every
placement's arrivals in flat timing against these budgets.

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
scan_in port to partition pin      714 - 21 - 36 - 100 - 150           407 ps
partition scan_out pin to port     714 - 21 - 36 - 200 - 100           357 ps
=================================  ==================================  ========

vout_ready is exempt from the flop-at-pin rule. Its 373 ps after the port's
320 ps and the uncertainty are split between the top and the decoder. The
top's wire and buffers from the voutN_ready port to the decoder's pin took
45.9 ps at run P34, and are given up to 65 ps, so the decoder constrains the
pin with 385 ps and keeps 308 ps from its pin to the enables of the output
and skid registers, with the derate taken on the path delay. Its minimum is
the -45 ps of section 10.1. The top's check covers port, wire and decoder
together.

The register master is clocked by clk, and the s_axi registers by clk_axi.
The s_axi delays therefore count from the mean arrival of clk, and the gap
between the mean arrivals of clk and clk_axi at each corner is taken from
the 551 ps leg of the table above on the side where it tightens the check.

axi_phase leaves a clk flop and is timed on clk with the egress delay of
320 ps, because an outside master uses it as a clock enable in the next clk
cycle.

The scan ports carry no data in the functional mode, but they are timed there
as well, so that no path from them is left unconstrained. The tester drives
and samples the top's scan ports only in the shift mode, so in the
functional mode they take an external share of 100 ps, about a third of the
ingress budget; the partition pins keep the partition budget. In the shift mode every port has
2 ns (section 8.3).

11. Protocol Model Checks
=========================

The store protocol and the crossbar pipeline were checked in Murphi before
their RTL was written, and the store model was brought in line with the
decoder's row rule once the RTL was complete. ``make model`` generates and
compiles each model, runs it with a limit of 300 s and prints one result
line per run. It fails on an error, a time-out or a missing tool in a run
that must pass, and on a variant that breaks one rule and passes.

11.1 Models
-----------

The store model has one writer and two decoders exchanging messages with one
bank. The writer writes the descriptor with valid = 0, the payload and the
descriptor with valid = 1, and then sends its row done event, which the top
turns into progress. The descriptors start with arbitrary contents and are
cleared before the store is ready. Each decoder has one window, on rows
first_row to H - 1 of the input. The rows above it either have no window or
belong to the window of a second input that is lost, and both choices are
made at the start. Each decoder starts its rows with the rule of section 5.4,
reads D1, the payload and D2 of a slot as a burst, and acts on the outcome
table of section 3.6. A return of the wrong kind for the decoder's state is
an error. The model checks that a shown slot holds the data of one row, was
not read while the writer owned it, belongs to the output row, and comes
after every row shown or passed before. A deadlock is an error, and a
liveness property checks that every decoder can always finish rows.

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

The runs are given in the following table. Each run uses 4 threads, and the
times are wall-clock times of one ``make model`` run, 4 minutes 13 seconds in
all.

=================  ==================================================  ==========  ======  ======
Run                Size                                                States      Time    Result
=================  ==================================================  ==========  ======  ======
crossbar           2 decoders, 2 banks, 2 credits                      552,192     58 s    pass
store_rows3        2 decoders, H = 3, 2 payload words                  12,181,307  128 s   pass
store_rows4_paced  H = 4, 1 payload word, no lost input above          927,495     8 s     pass
store_rows4        H = 4, 1 payload word                               2,293,136   20 s    pass
=================  ==================================================  ==========  ======  ======

The fault variants are given in the following table. Each fails within a
second, and each failing trace is a bench case in the review table. The
state count of a failing run depends on the order in which the threads meet
the error.

==============  ======================================================  ===========================================
Variant         Rule broken                                             Failure
==============  ======================================================  ===========================================
crossbar_hold   head presented until the registered grant arrives       request granted twice, after 4 cycles
crossbar_pop    head removed in the cycle it is presented               refused request lost, next one out of order
crossbar_skew   bank 1 two stages deeper than bank 0                    two banks return to one decoder at once
store_index     row classified by the progress index alone (H = 3)      one input row shown twice
store_noclear   no descriptor clear after core reset (H = 3)            a slot from before reset shown
store_nodrain   next fetch issued as soon as D1 decides (H = 3)         old return taken as the new D1
store_stale     last tag kept in rows of the lost input (H = 4)         deadlock, the decoder waits for good
==============  ======================================================  ===========================================

store_stale is case M7 of the design review. Both decoders have their window
on row 3 only, and rows 0 to 2 belong to a lost input. A decoder passes rows
0 to 2 at once and finds the input at index 1, so row 3 is overwritten and
takes row tag 7 (tag -1 with 8 tags). It then passes rows 0 to 2 again while
the input writes four more rows. At row 3 the row tag is 3, which is half
the tag range after 7 and so not newer, and at H = 4 it stays half the range
away in every later frame. The decoder waits for good, and the writer is
stopped by the bound of section 11.4. With 256 tags the same happens once an
output has taken nothing from an input for 127 rows or more. store_rows4
passes because the last tag moves on in each of rows 0 to 2.

11.3 Findings and decisions
---------------------------

The models led to these decisions, which the sections above already state.

* The progress index cannot tell row Y of one input frame from row Y of the
  next. A decoder that passes rows at once, because their inputs are lost,
  reached row Y again while the input was still at row Y and showed the same
  input row twice. The decoder therefore takes a row from an input only if
  its tag is newer than the last one taken from that input (section 5.4).
* That test needs a last tag that is less than half the tag range old, so
  the last tag moves on by one in every row that takes nothing from the
  input (section 5.4). Kept in those rows, it deadlocks as store_stale shows
  in section 11.2.
* Returns cannot be cancelled, so a fetch is always read in full and each
  return is matched to its read (section 3.6).
* The descriptor clear is needed even though decoders fetch only completed
  rows. At H = 3 an input that has completed only row 0 since reset is read
  with tag t - 1 for a window at row 2, and that slot may still hold a valid
  descriptor from before the reset. With the clear the fetch is retried until
  the input writes that slot, and the row is then counted as an overrun.
* The FIFO must wait for the registered grant (C4), and a refused head must
  stay at the head. The return register takes one bank per cycle, which is
  safe while bank depths differ by at most one stage, so repeater stages are
  added to all banks alike (section 6.2).

11.4 What the models leave out
------------------------------

The store model has one input with one slice per row, 1 or 2 payload words
for 16, and tags that wrap at 8 for 256. Eight is the smallest wrap at which
the four outcomes of section 3.6 stay distinct. The writer does not start a row
H - 1 or more rows after the row that a decoder waits for, or H or more rows
after the row that a decoder fetches, so the index and the eight tags stay
unambiguous. This stands for a decoder never being stalled for about 127
input rows (about 7.8 ms). A decoder may still find the writer further ahead
at its first row, and then waits until the bound holds. A decoder that is
H - 1 rows behind, and a longer stall in the middle of a row, are not
covered by the model. The decoder bench run hold covers the stall
(Frame-Store Splicer Interface, section 4.6). Start of frame, changes of
FRAME, an input that becomes lost, the
genlock tolerance and late inputs, several windows of the modelled input,
disabling an output, and the probe are left out, and reads and writes meet
at the bank in any order rather than through the crossbar. The clearing of
the valid bit for a lost input or a disabled output is therefore not
modelled. Nor is the refusal of the step 1 - H, which at 8 tags and H of 3
or 4 lies in the older half anyway. The decoder bench covers these
(+test=row_tags and +test=lost).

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
table, given with the values of the run on the RTL and testbench of commit
8d42e50.

===================  ===================================  ==========  ========
Figure               Meaning                              Limit       Measured
===================  ===================================  ==========  ========
enc_slice_cycles     longest interval between the first   192         192
                     beats of successive input slices
                     while all four inputs are valid
dec_slice_cycles     longest interval between the first   384         384
                     beats of successive slices of an
                     output row with vout_ready high
dec_lanes            DEC_LANES                            4           4
read_latency_cycles  largest monitor after 16 probes      10          8
===================  ===================================  ==========  ========

The run fails when slices start more than 192 cycles apart at the ingress.
It takes 144 input slices in 27,648 cycles, 192 cycles a slice, and all 16
probes give 8 cycles. The decoder's rate, 1,536 samples in 384 cycles of 4
lanes, is one sample per lane per cycle.

13. RTL Freeze
==============

The RTL was frozen at commit 2bb266c, which forms the clk_axi divider's
phase clear from two clocked stages (section 8.1). A later RTL change needs
a reason from a report, a review or a failing test.

After the freeze the RTL has been changed only by the commits of the
following table, each with a failing bench run as its reason. The rows of
the design review give the failing case and the fix.

=======  =======  ==========================================  ======
Commit   Level    Failing run                                 Review
=======  =======  ==========================================  ======
2acd03a  decoder  decoder bench dense_slots                   T4
07b4be2  decoder  decoder bench narrow_frame                  T5
4b4adb1  encoder  encoder bench sof_twice                     T6
6574c3e  decoder  decoder bench enable_pulse                  T7
530004c  encoder  top bench workload                          T8
7f0c222  decoder  decoder bench lower_frame                   T9
dc6bd3e  decoder  decoder bench higher_frame                  T10
de11bdf  decoder  decoder bench lower_frame_open              T11
=======  =======  ==========================================  ======

The outline of each level, sized from the frozen netlist at the starting
utilization of the requirements, is given in the following table and is
held as a target from here on.

=========  ===========  =================  ============  ===========
Level      Utilization  Die (um)           Die area      Core area
=========  ===========  =================  ============  ===========
encoder    62%          188.784 x 188.730  35,629 um2    34,818 um2
decoder    64%          159.894 x 112.590  18,002 um2    17,419 um2
splicer    56%          806.400 x 506.880  408,748 um2   386,273 um2
=========  ===========  =================  ============  ===========

The top's utilization is that of its placement with the partitions'
outlines and the band store.  Sign-off holds each die area as a goal of at most
35,630 um2 for the encoder, 18,003 um2 for the decoder and 408,749 um2 for
the top.

14. Release 1.0
===============

Release 1.0 is built by release run R1 from the RTL of the freeze. The
final dies are those of the following table. The decoder's netlist for the
derived budgets is slightly smaller than the frozen one, so its die is
0.054 um narrower. The top's width is rounded up to the 0.96 um grid of the
partitions from the decoders' east edge, so it came out one grid step,
0.960 um, narrower.

=========  =================  ============  ==============================
Level      Die (um)           Die area      Sign-off in run R1
=========  =================  ============  ==============================
encoder    188.784 x 188.730  35,629 um2    SIGNOFF PASS
decoder    159.840 x 112.590  17,996 um2    SIGNOFF PASS
splicer    805.440 x 506.880  408,261 um2   SIGNOFF FAIL (ir, electrical,
                                            setup at the video inputs)
=========  =================  ============  ==============================

The figures of the release and the items that stay open are given in the
Frame-Store Splicer Short Report.
