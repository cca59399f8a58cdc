==================================
Frame-Store Splicer Design Review
==================================

1. Review Results
=================

The architecture was reviewed by working concrete cases through it: traffic
in normal operation, limits, errors and mode changes, and a recomputation of
its budgets. Every fault found was shown with a failing case, and the design
was changed for each or the reason for no change was written down.

The results are given in the following table. The prefix of each row names
where the case was found. R1 to R11 come from the review of the plan and
C1 to C6 from a second review of the changed design. M1 to M7 are findings of
the Murphi models of the store protocol and the crossbar, T1 to T11 are
faults of the RTL that the testbenches found and that changed the design,
and S1 is a fault that a sign-off check of the routed top found.

A bench run is named by its +test argument, and the bench is the top
testbench unless the encoder or decoder bench is named. The Murphi runs are
the models and fault variants of ``make model`` (specification, section 11),
and P22 to P24 are placement runs of the run table. A check that has not run
yet is marked so, with its reason.

+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| No. | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                               |
+=====+==============================================+==========+==========================================+==========================================+
| R1  | The row tag restarted every frame, so at a   | high     | Row tag is an 8-bit count that never     | top bench +test=wrap, +test=resets and   |
|     | frame wrap a late decoder expecting row 268  |          | restarts at a frame start. All           | +test=random_start, encoder and decoder  |
|     | found row 0 and retried for most of a frame, |          | descriptors are cleared after core reset | bench +test=reset, Murphi store_rows3    |
|     | and an early one found row 268 and sent      |          | before any input is ready or any read is | and store_rows4 (store_noclear fails),   |
|     | grey. After a core reset old valid           |          | granted.                                 | and the four-state reset simulation of   |
|     | descriptors matched and were shown as new,   |          |                                          | every level (make reset-x-LEVEL), which  |
|     | and at power-up descriptors read as unknown. |          |                                          | also reads every descriptor after the    |
|     |                                              |          |                                          | clear.                                   |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R2  | Nothing held a decoder a row behind the      | high     | Progress of every input goes to the      | top bench +test=workload (no overrun     |
|     | encoder. With ready always high it reached   |          | decoders, and an output row starts only  | counted) and +test=backpressure (two     |
|     | the write front after about 70 slices, read  |          | when its live inputs have completed it.  | outputs held for three rows, in step     |
|     | D1 old and D2 new, and sent grey for a good  |          | D1/D2 outcome table. After an overrun    | again within two), decoder bench         |
|     | slot. After 3.5 rows of egress backpressure  |          | the decoder goes on with the newest      | +test=backpressure, Murphi store_rows3   |
|     | it stayed grey for good.                     |          | completed row.                           | and store_rows4                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R3  | An input that stopped mid-slice held the     | high     | A slice with no beat for 256 cycles is   | top bench +test=stall and +test=lost,    |
|     | shared DCT, so every input's ready fell, and |          | completed with mid-grey and the input is | encoder bench +test=stall, decoder bench |
|     | decoders retried its slots without end and   |          | marked stalled. An input with no         | +test=lost                               |
|     | froze all four outputs.                      |          | completed row for LOST_TIME is lost and  |                                          |
|     |                                              |          | its windows are grey without waiting.    |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R4  | A single active input sends slices back to   | medium   | The ingress starts an input's next slice | top and encoder bench +test=single (bit  |
|     | back, and its next slice reached the cost    |          | only once that input's choice is         | exact against the model), top bench      |
|     | unit before its last choice existed, so its  |          | registered, and round-robin skips inputs | +test=workload (enc_slice_cycles 192     |
|     | candidates were undefined.                   |          | that are not valid.                      | with four inputs)                        |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R5  | Requests held across registered legs were    | medium   | One-cycle requests with credits into a   | Murphi crossbar (crossbar_pop fails),    |
|     | granted up to four times, and one-cycle      |          | request FIFO per decoder in the top.     | top bench +test=onebank (encoder and     |
|     | requests that met a write burst were lost.   |          | Only the FIFO head is arbitrated, and a  | four decoders on bank 0)                 |
|     |                                              |          | credit returns with each grant.          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R6  | At 4 lanes each lane decoded two substreams  | medium   | Each lane keeps a context per substream  | decoder bench and synthesis at the       |
|     | one after the other, so rows 0 to 3 of all   |          | and alternates per coefficient.          | default DEC_LANES of 4. At 8 lanes,      |
|     | 192 columns (12,288 bits of flops) waited    |          |                                          | outside sign-off, make decoder-lanes8    |
|     | for the IDCT and the 4-lane decoder was      |          |                                          | gives 69,993 cells and passes all eleven |
|     | larger than the 8-lane one.                  |          |                                          | decoder bench runs at 192 cycles per     |
|     |                                              |          |                                          | slice.                                   |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R7  | After reset the candidates were 12 to 19, a  | medium   | Candidates at -6, -3, -1, 0, +1, +3, +6  | top, encoder and decoder bench           |
|     | noisy slice fitted none and fell to scale    |          | and +12 from the last choice. Scale 31   | +test=scales (noise after reset, flat to |
|     | 31, which had no substream starts. Every     |          | uses fixed-length DC codes with constant | detail, a slice that fits no candidate)  |
|     | change from flat to detailed content sent    |          | starts.                                  |                                          |
|     | one slice to DC only and four more too       |          |                                          |                                          |
|     | coarse.                                      |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R8  | The latency monitor kept the largest value   | medium   | Monitors clear on a register write, and  | top bench +test=workload (16 probes,     |
|     | ever seen, so contention (8 + 3) and write   |          | a probe register makes an idle decoder   | read_latency_cycles 8), decoder bench    |
|     | bursts (8 + 21) made the reported figure 11  |          | read a named bank with inputs idle and   | +test=probe                              |
|     | to 29.                                       |          | outputs disabled.                        |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R9  | clk_axi sinks arrive at least 220 ps after   | medium   | Skew of 120 ps within each clock. Every  | top bench +test=crossing. Flat timing at |
|     | clk sinks, so 120 ps of chip-wide skew could |          | crossing sits inside the register block  | both corners (make flat-timing,          |
|     | not hold, and a configuration bit from the   |          | between adjacent registers, and          | doc/timing.rst) on run P34: clk_axi to   |
|     | north register block to decoder 0 had about  |          | configuration and status travel on clk.  | clk paths met, insertion 508 ps on clk   |
|     | 168 ps for 450 um.                           |          |                                          | and 519 ps on clk_axi, skew 72.5 and     |
|     |                                              |          |                                          | 18.6 ps at the slow corner.              |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R10 | Each pair's read data ran to the spine on    | medium   | A chain of 2:1 selects through the pair  | global route of the top P34 with no      |
|     | its own, 1,024 read nets plus address and    |          | channels brings 256 read nets to the     | overflow, and its track usage map in     |
|     | write data over the east macros of a row     |          | spine, about 525 of 1,312 tracks.        | doc/layout.rst (worst 5 um bin at 85% of |
|     | against 1,312 M6 tracks.                     |          |                                          | its tracks).                             |
|     |                                              |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R11 | One scan_in and one scan_out port could not  | medium   | scan_in and scan_out are 54-bit buses,   | scan target check in CI on the placed    |
|     | serve chains of at most 2,000 flops that     |          | with 10 chains in the top, 12 in the     | levels, and the scan shift simulation    |
|     | stay inside their level, since the top alone |          | encoder and 8 in each decoder, sized     | through every chain of the final         |
|     | has over 10,000 flops.                       |          | from the first synthesis.                | netlists and the assembled chip (make    |
|     |                                              |          |                                          | scan-shift-all).                         |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| C1  | LOST_TIME is two row periods, but vertical   | high     | After the last row of a frame an input   | top bench +test=lost (blanking shorter   |
|     | blanking lasts about 11, so every input was  |          | is lost only after LOST_TIME +           | than both lost times) and +test=wrap,    |
|     | marked lost in every blanking and row 0 of   |          | VBLANK_TIME.                             | decoder bench +test=lost                 |
|     | every output frame went out grey.            |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| C2  | A master on clk could not tell which clk     | medium   | axi_phase output. The divider phase is   | top bench +test=crossing and             |
|     | edges were clk_axi edges, and a core reset   |          | set only after both resets were asserted | +test=resets (axi_phase checked through  |
|     | alone re-set the divider under a running AXI |          | together, as the first of them is        | each reset alone)                        |
|     | access.                                      |          | released.                                |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| C3  | With vout_ready flopped at the pin, the      | high     | vout_ready is exempt from the            | top and decoder bench                    |
|     | decoder saw a fall of ready one cycle late   |          | flop-at-pin rule and drives the output   | +test=backpressure. Flat timing of the   |
|     | and changed vout_data while valid was high   |          | and skid register enables directly, with | vout_ready path has not run yet and is   |
|     | and ready low.                               |          | a budget of 373 ps.                      | due once the top and the decoders are    |
|     |                                              |          |                                          | routed.                                  |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| C4  | The registered grant reaches the FIFO a      | high     | The head is presented for one cycle, and | Murphi crossbar (crossbar_hold fails     |
|     | cycle after its head was presented. A FIFO   |          | the FIFO then waits for the registered   | after 4 cycles), top bench +test=onebank |
|     | that kept presenting the head until it saw   |          | grant or refusal.                        |                                          |
|     | the grant had it granted twice.              |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| C5  | After a stall fill the late beats of the     | high     | Late beats of a filled slice are         | top bench +test=stall and +test=resets,  |
|     | slice were taken as the next slice, shifting |          | discarded, an input discards beats after | encoder bench +test=stall and            |
|     | every later slice, and after core reset an   |          | core reset until sof, and sof always     | +test=reset                              |
|     | input in mid-frame was taken as row 0.       |          | starts row 0, slice 0.                   |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| C6  | An unplugged input is not lost for two row   | medium   | A decoder waits at most TOLERANCE cycles | top bench +test=lost (unplugged input    |
|     | periods, and every output that used it       |          | after the first live input of a row      | grey after the tolerance) and            |
|     | waited for it in each of those rows, so the  |          | completed it, and late inputs' windows   | +test=windows, decoder bench +test=lost  |
|     | display blocks ran dry.                      |          | are grey for that row.                   |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| M1  | The progress index cannot tell row Y of one  | high     | H must be 3 or more. A decoder takes a   | Murphi store_rows3 (store_index fails at |
|     | input frame from row Y of the next. With H = |          | row from an input only if its row tag is | H = 3), top bench +test=wrap at H = 3    |
|     | 2 an input one row behind looked one row     |          | newer than the last tag taken from that  | (every output row once and in order)     |
|     | ahead, and at H = 3 a decoder that passed    |          | input.                                   |                                          |
|     | the rows of a lost input at once reached row |          |                                          |                                          |
|     | Y again while the input was still at row Y.  |          |                                          |                                          |
|     | Classified by index alone, one input row was |          |                                          |                                          |
|     | shown twice.                                 |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| M2  | With the expected tag dropped for rows that  | high     | The last tag taken from each input moves | Murphi store_rows4, top bench            |
|     | do not use the input, a window starting at   |          | on by one in every output row that takes | +test=windows (a window starting at row  |
|     | row 1 of a two-row frame showed the same     |          | nothing from that input (M7).            | 1), decoder bench +test=row_tags         |
|     | input row in two frames.                     |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| M3  | A decoder that decided a retry at D1 issued  | high     | A fetch is always read in full, and each | Murphi store_rows3 (store_nodrain        |
|     | its next fetch at once, and the 17 returns   |          | return is matched to its read through a  | fails), top bench +test=backpressure,    |
|     | still due from the old fetch were taken as   |          | queue of request tags.                   | decoder bench +test=retry_overrun        |
|     | the new fetch.                               |          |                                          | (overruns and retries counted)           |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| M4  | With H = 3, an input that had completed only | high     | The descriptor clear after core reset    | Murphi store_rows3 (store_noclear        |
|     | row 0 since reset was read with tag t - 1    |          | (R1) turns the read into retries and     | fails), top bench +test=resets           |
|     | for a window at row 2, and that slot still   |          | then an overrun.                         |                                          |
|     | held a valid descriptor from before the      |          |                                          |                                          |
|     | reset.                                       |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| M5  | A repeater stage added to the far banks only | medium   | Repeater stages are added to all banks   | Murphi crossbar (crossbar_skew fails),   |
|     | made two banks return to one decoder in the  |          | alike.                                   | top bench +test=workload (all 16 probes  |
|     | same cycle, once their depths differed by    |          |                                          | 8 cycles)                                |
|     | two stages.                                  |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| M6  | A decoder held by vout_ready for 256 input   | low      | Documented. The interface limits         | decoder bench +test=hold, with the input |
|     | rows (about 16 ms) in the middle of a row    |          | vout_ready low to 124 input row periods  | 126, 130 and 256 rows on when ready      |
|     | finds the tags of the remaining slots        |          | (about 7.3 ms) while an output row is in | returns (rest of the row mid-grey, next  |
|     | matching again and can show slices of a      |          | progress, and gives the decoder's        | row waiting for the tags to come round,  |
|     | later row.                                   |          | outcome beyond it (Interface, section    | slices of the row 256 rows on shown)     |
|     |                                              |          | 4.6). The RTL is unchanged, because the  |                                          |
|     |                                              |          | 8-bit tag is part of the slot format.    |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| M7  | The last tag of an input was updated only in | high     | Fixed. Every row that takes nothing from | decoder bench +test=row_tags (input 0    |
|     | rows that waited for it. In a 2x2 mosaic at  |          | an input, late rows included, adds one   | not waited for in 129 rows at H = 130,   |
|     | H = 270 the upper inputs are not waited for  |          | to its last tag. The valid bit is        | output disabled for 33 frames, input     |
|     | in rows 135 to 269, so at row 0 of the next  |          | cleared while the input is lost and      | late in 132 rows) and +test=lost (input  |
|     | frame their row tag was 136 rows after the   |          | while the output is disabled. A step of  | back with a new frame phase), Murphi     |
|     | last tag, not newer, and the output stopped  |          | 1 - H, row Y of the input frame before,  | store_rows4 (store_stale fails)          |
|     | for about nine input frames, at H = 256 for  |          | is refused, which H of 130 to 255 and    |                                          |
|     | good. The same followed an output disabled   |          | 386 to 511 need once the last tag moves  |                                          |
|     | for some frames and a lost input that        |          | on.                                      |                                          |
|     | returned with a new frame phase. A late      |          |                                          |                                          |
|     | input kept its last tag as well. The store   |          |                                          |                                          |
|     | model at H = 4 deadlocked.                   |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| T1  | The ingress passed the port on once it had   | high     | The port passes on once the last beat is | encoder bench +test=stall (last beat of  |
|     | raised ready for the 192nd beat of a slice.  |          | in the pin register, one cycle between   | every slice held 1 to 4 cycles, one      |
|     | A source that held back the last beat (stall |          | slices of different inputs. After a      | input at a time checked) and             |
|     | set, input 3 at beat 767) left the slice     |          | stall it passes on when the grey fill    | +test=scales, top bench +test=stall. The |
|     | open while the next input's beats were       |          | has left, and after a sof beat in        | top bench +test=workload takes 144       |
|     | taken, the two readies then alternated, and  |          | mid-slice it stays with that input until | slices in 27,791 cycles, 193 a slice,    |
|     | output slices were wrong. After a stall fill |          | the filled slice's choice is registered. | and reports it without a check.          |
|     | or a sof beat in mid-slice the next input    |          |                                          |                                          |
|     | was granted while the port could not take    |          |                                          |                                          |
|     | its beats, and its ready fell inside a       |          |                                          |                                          |
|     | slice.                                       |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| T2  | An output judged an input without a valid    | high     | Without a valid last tag an input at     | top bench +test=onebank, decoder bench   |
|     | last tag, after core reset or with the       |          | distance 0 or 1 is completed, with tag t | +test=row_tags (output enabled with its  |
|     | output disabled, by its progress index       |          | or t - 1, and at any other distance it   | input two rows away, no overrun), Murphi |
|     | alone. In +test=onebank output 0 reached row |          | waits. Only an input with a valid last   | store_rows3 and store_rows4              |
|     | 2 while input 1 had completed only row 0, at |          | tag can be overwritten, so a newly       |                                          |
|     | H = 4 a distance of 2, so input 1 was taken  |          | enabled output waits for its inputs to   |                                          |
|     | as overwritten and row 2 went out mid-grey.  |          | come round to its row.                   |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| T3  | The window scan ran about 11 slices ahead of | high     | The scan issues a slice only while fewer | top bench +test=backpressure,            |
|     | the output beats. A held output went on with |          | than four issued slices, one per staging | +test=windows and +test=crossing,        |
|     | rows judged long before                      |          | slot, wait for their last beat at vout.  | decoder bench +test=windows (registers   |
|     | (+test=backpressure), window and size        |          | A frame starts, taking the enable, size  | written and enable cleared while the     |
|     | registers written before the first beat of a |          | and window shadows, only after the last  | last beat of a frame is held) and        |
|     | frame were not used for it because the       |          | beat of the frame before is taken. The   | +test=workload (slices 384 cycles apart) |
|     | shadows had been taken slices earlier        |          | output keeps 384 cycles per slice, and a |                                          |
|     | (+test=windows), and an output whose enable  |          | frame start costs about 130 cycles.      |                                          |
|     | an AXI reset cleared sent about 11 more      |          |                                          |                                          |
|     | slices (+test=crossing).                     |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| T4  | A lane parses at most one position per step, | medium   | The feed hands over the first chunk of   | decoder bench +test=dense_slots and      |
|     | as fast as the generator takes them, so with |          | the next substream right after the last  | +test=encoded_dense, every slice 384     |
|     | a level in all 192 positions of a substream, |          | chunk of the current one, filled to 32   | cycles after the one before at four      |
|     | which the encoder emits, it never gets       |          | bits from the chunk after it, and the    | lanes and 192 at eight. Both are runs of |
|     | ahead. Each substream end cost the lane up   |          | lane pads zeros itself. A finished lane  | the decoder's second bench, since its    |
|     | to three steps (taking the first chunk, a    |          | starts the held substream on the way to  | first holds the twelve runs that         |
|     | start from idle and a wait for the second    |          | its next parse step and takes the second | sign-off allows.                         |
|     | chunk), so decoder bench +test=dense_slots   |          | chunk in the same cycle, so it loses no  |                                          |
|     | started slice 2 of every row 396 cycles      |          | step (commit 2acd03a).                   |                                          |
|     | after slice 1. With the encoder's slots of   |          |                                          |                                          |
|     | +test=encoded_dense slices started up to 401 |          |                                          |                                          |
|     | cycles apart, and 201 at eight lanes.        |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| T5  | FRAME written narrower (W 8 to 4) while an   | high     | A slot that holds exp - 2 is retried     | decoder bench +test=narrow_frame (W 8 to |
|     | output frame was open and the input stood    |          | only while its input has completed no    | 4 with H kept, and H 4 to 3, in an open  |
|     | between frames: the open frame fetched       |          | row after exp, read from the input's     | frame) and +test=retry_overrun, at four  |
|     | columns 4 to 7 of input rows that were now 4 |          | progress tag when D1 returns. Once a     | and eight lanes                          |
|     | slices wide. Their slots still held the tag  |          | later row is counted the slot can never  |                                          |
|     | exp - 2, so every fetch was retried, the     |          | be written with exp, so its slice is an  |                                          |
|     | frame never ended and vout stopped for good  |          | overrun and goes out mid-grey            |                                          |
|     | (decoder bench +test=narrow_frame, 836       |          | (specification, section 3.6, commit      |                                          |
|     | retries before the watchdog).                |          | 07b4be2).                                |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| T6  | A sof beat right after a sof cut (encoder    | medium   | Each input counts the slices that sof    | encoder bench +test=sof_twice (two and   |
|     | bench +test=sof_twice, input 1 at beat 26)   |          | beats have opened in its port without a  | three sof beats in a row, and two beats  |
|     | was not seen as a cut, because the cut was   |          | grant, whoever owns the port, and while  | apart, with the turn order checked) and  |
|     | taken only while the port had an owner. At   |          | any is counted only such inputs are      | +test=cut                                |
|     | the end of the grey fill the port passed to  |          | granted (commit 4b4adb1).                |                                          |
|     | the next input while the slice that the      |          |                                          |                                          |
|     | second sof beat started already had beats in |          |                                          |                                          |
|     | its port, and other inputs took 66 beats     |          |                                          |                                          |
|     | inside that slice.                           |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| T7  | The enable pin low for 400 cycles in the     | medium   | The last tags are cleared for a low      | decoder bench +test=enable_pulse, at     |
|     | last slices of a frame, with vout_ready low, |          | enable only between frames, once every   | four and eight lanes                     |
|     | cleared the decoder's last tags, since the   |          | issued slice has been sent, the          |                                          |
|     | clear ran from the end of the window scan    |          | condition of the frame start             |                                          |
|     | and not from the frame's last beat. With     |          | (specification, section 5.4, commit      |                                          |
|     | enable 1 again before that beat, row 0 of    |          | 6574c3e).                                |                                          |
|     | the next frame waited for its input to come  |          |                                          |                                          |
|     | round instead of going out mid-grey as       |          |                                          |                                          |
|     | overwritten (decoder bench                   |          |                                          |                                          |
|     | +test=enable_pulse).                         |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| T8  | With four inputs always valid the encoder    | medium   | The port passes on at the last ready of  | top bench +test=workload (slices 192     |
|     | started slices 193 cycles apart, since the   |          | a slice. When the source withholds that  | cycles apart, checked), encoder bench    |
|     | port passed on only once the last beat of a  |          | last beat, at most the first two beats   | +test=scales, +test=stall and +test=cut  |
|     | slice was in the pin register (the gap of    |          | of the next input's slice are taken and  | (withheld last beats and a sof beat at   |
|     | row T1). Top bench +test=workload, measuring |          | wait in its port, and slices still enter | the last ready, early beats counted and  |
|     | the interval between slice starts, read 193  |          | the encoder whole, one input at a time.  | checked), top bench +test=stall          |
|     | against the 192 cycles per slice of          |          | A waiting slice's stall time starts once |                                          |
|     | requirement 4.                               |          | the slice before is complete (interface, |                                          |
|     |                                              |          | section 4.1, commit 530004c).            |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| T9  | FRAME made lower (H 8 to 4) between input    | high     | A row past the height of an input's      | decoder bench +test=lower_frame (H 8 to  |
|     | frames while an output frame was open: the   |          | frame waits for no input whose index     | 4 in an open frame, with last tags       |
|     | row distance used the open frame's H against |          | lies below it, since the input's new     | cleared and set, and a late row 3 from H |
|     | an index that now ran 0 to 3, so row 4 found |          | frame lacks it, and its windows are      | 8 and 140) at four, five and eight       |
|     | input 1 waiting at every distance and, with  |          | mid-grey (specification, section 5.4,    | lanes, top bench +test=lower_frame,      |
|     | that input alone in P, no TOLERANCE timer    |          | commit 7f0c222). The height that each    | decoder bench +test=narrow_frame         |
|     | ran. Output 0 sent no beat for good (decoder |          | input's distance takes is that of row    |                                          |
|     | bench +test=lower_frame, top bench           |          | T10.                                     |                                          |
|     | +test=lower_frame).                          |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| T10 | FRAME made higher (H 135 to 270) between     | high     | Each input keeps the height of its       | decoder bench +test=higher_frame (H 135  |
|     | input frames while an output frame was open: |          | present frame, taken from FRAME while    | to 270, 135 and 200 to 256, 4 to 256) at |
|     | the distance, overwritten bound and refused  |          | its index is 0. A frame start that       | four, five and eight lanes, top bench    |
|     | step took the new height for an input still  |          | changes the height moves a last tag that | +test=higher_frame (H 135 to 256),       |
|     | in a frame of the old one, so the open frame |          | lies in the input's present frame to     | decoder bench +test=lower_frame and      |
|     | went out mid-grey with 135 overruns. The     |          | that frame's last row, so the next frame | +test=narrow_frame                       |
|     | last tags, which had followed the open       |          | starts from the input's next frame, and  |                                          |
|     | frame's 135 rows, then lay more than 127     |          | at H = 256 it clears the valid bit       |                                          |
|     | tags from the input's rows, and the next     |          | (specification, section 5.4, commit      |                                          |
|     | frame sent no beat for 328,800 cycles. From  |          | dc6bd3e).                                |                                          |
|     | H 4, 135 or 200 to 256 the output stopped    |          |                                          |                                          |
|     | for good (decoder bench +test=higher_frame,  |          |                                          |                                          |
|     | top bench +test=higher_frame).               |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| T11 | FRAME made lower (H 130 to 5 then 256, 270   | high     | Each input keeps the height of its frame | decoder bench +test=lower_frame_open     |
|     | to 90, 130 to 3) between input frames while  |          | before the present one. An input below   | (four cases) at four, five and eight     |
|     | an output frame was open: the open frame's   |          | row Y takes its distance from it, and    | lanes, top bench +test=lower_frame_open  |
|     | lacked rows went out at the decoder's pace   |          | where that frame lacked row Y the input  | (H 100 to 20), decoder bench             |
|     | and each added one to the input's last tag,  |          | waits and then takes row Y of its        | +test=lower_frame, +test=higher_frame    |
|     | which then lay past the input's newest tag,  |          | present frame. A lacked row stops adding | and +test=narrow_frame                   |
|     | where the frame start's check did not look.  |          | to the last tag 127 steps past the       |                                          |
|     | The next frame sent no beat for good, sent   |          | input's newest tag, and a frame start    |                                          |
|     | an in-step input's rows mid-grey with 80     |          | after lacked rows moves a last tag that  |                                          |
|     | overruns, or waited about 91 input rows.     |          | lies in the input's present frame or     |                                          |
|     | With a second FRAME write in the open frame  |          | past its newest tag to that frame's last |                                          |
|     | (H 200 to 130 then 256) the first row of the |          | row (specification, section 5.4, commit  |                                          |
|     | taller input frame read a step of 131 and    |          | de11bdf).                                |                                          |
|     | never started (decoder bench                 |          |                                          |                                          |
|     | +test=lower_frame_open, top bench            |          |                                          |                                          |
|     | +test=lower_frame_open).                     |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| S1  | The raw resets reached the data pins of the  | medium   | The conjunction of the synchronized      | the top's sign-off crossings check on    |
|     | clk_axi divider's toggle flop and phase copy |          | resets passes two flops of its own, and  | the routed top (4 of 4 items), top bench |
|     | through the synchronizers' asynchronous      |          | the clear is formed from them, one       | +test=resets and +test=crossing          |
|     | assertion and the both-resets clear. A reset |          | clk_axi period later, so the divider's   |                                          |
|     | asserted in the cycle of the clear could     |          | phase against the release is unchanged   |                                          |
|     | change them between clock edges, and the     |          | (specification, section 8.1).            |                                          |
|     | top's sign-off crossings check took both     |          |                                          |                                          |
|     | flops as first synchronizer stages feeding   |          |                                          |                                          |
|     | the whole clk_axi domain.                    |          |                                          |                                          |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
