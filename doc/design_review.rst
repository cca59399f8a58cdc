==================================
Frame-Store Splicer Design Review
==================================

1. Review Results
=================

The architecture was reviewed by working concrete cases through it: traffic
in normal operation, limits, errors and mode changes, and a recomputation of
its budgets. Every fault found was shown with a failing case, and the design
was changed for each. A second review of the changed design added cases C1 to
C6. The protocol model checks added cases M1 to M7, and the testbenches
added cases T1 to T3.

The results are given in the following table. Bench runs are runs of the top
testbench with the named +test. An entry marked as due in a later stage names
a run that needs a layout or netlist that does not exist yet.

+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| No. | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                     |
+=====+==============================================+==========+==========================================+================================+
| R1  | The row tag restarted every frame, so at a   | high     | Row tag is an 8-bit count that never     | +test=wrap, +test=resets,      |
|     | frame wrap a late decoder expecting row 268  |          | restarts at a frame start. All           | +test=random_start, Murphi     |
|     | found row 0 and retried for most of a frame, |          | descriptors are cleared after core reset | model store                    |
|     | and an early one found row 268 and sent      |          | before any input is ready or any read is |                                |
|     | grey. After a core reset old valid           |          | granted.                                 |                                |
|     | descriptors matched and were shown as new,   |          |                                          |                                |
|     | and at power-up descriptors read as unknown. |          |                                          |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R2  | Nothing held a decoder a row behind the      | high     | Progress of every input goes to the      | +test=workload (no overrun     |
|     | encoder. With ready always high it reached   |          | decoders, and an output row starts only  | counted), +test=backpressure   |
|     | the write front after about 70 slices, read  |          | when its live inputs have completed it.  | (ready low for three rows, in  |
|     | D1 old and D2 new, and sent grey for a good  |          | D1/D2 outcome table. After an overrun    | step again within two), Murphi |
|     | slot. After 3.5 rows of egress backpressure  |          | the decoder goes on with the newest      | model store                    |
|     | it stayed grey for good.                     |          | completed row.                           |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R3  | An input that stopped mid-slice held the     | high     | A slice with no beat for 256 cycles is   | +test=stall, +test=lost        |
|     | shared DCT, so every input's ready fell, and |          | completed with mid-grey and the input is |                                |
|     | decoders retried its slots without end and   |          | marked stalled. An input with no         |                                |
|     | froze all four outputs.                      |          | completed row for LOST_TIME is lost and  |                                |
|     |                                              |          | its windows are grey without waiting.    |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R4  | A single active input sends slices back to   | medium   | The ingress starts an input's next slice | +test=single (bit-exact        |
|     | back, and its next slice reached the cost    |          | only once that input's choice is         | against the model),            |
|     | unit before its last choice existed, so its  |          | registered, and round-robin skips inputs | +test=workload (192 cycles per |
|     | candidates were undefined.                   |          | that are not valid.                      | slice with four inputs)        |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R5  | Requests held across registered legs were    | medium   | One-cycle requests with credits into a   | Murphi model crossbar (variant |
|     | granted up to four times, and one-cycle      |          | request FIFO per decoder in the top.     | crossbar_pop fails),           |
|     | requests that met a write burst were lost.   |          | Only the FIFO head is arbitrated, and a  | +test=onebank (every word once |
|     |                                              |          | credit returns with each grant.          | and in order)                  |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R6  | At 4 lanes each lane decoded two substreams  | medium   | Each lane keeps a context per substream  | decoder partition bench and    |
|     | one after the other, so rows 0 to 3 of all   |          | and alternates per coefficient.          | trial synthesis at DEC_LANES 4 |
|     | 192 columns (12,288 bits of flops) waited    |          |                                          | and 8 (56,000 to 59,000 and    |
|     | for the IDCT and the 4-lane decoder was      |          |                                          | 67,000 to 72,000 cells)        |
|     | larger than the 8-lane one.                  |          |                                          |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R7  | After reset the candidates were 12 to 19, a  | medium   | Candidates at -6, -3, -1, 0, +1, +3, +6  | +test=scales (noise after      |
|     | noisy slice fitted none and fell to scale    |          | and +12 from the last choice. Scale 31   | reset, flat to detail, a slice |
|     | 31, which had no substream starts. Every     |          | uses fixed-length DC codes with constant | that fits no candidate)        |
|     | change from flat to detailed content sent    |          | starts.                                  |                                |
|     | one slice to DC only and four more too       |          |                                          |                                |
|     | coarse.                                      |          |                                          |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R8  | The latency monitor kept the largest value   | medium   | Monitors clear on a register write, and  | +test=workload (16 probes,     |
|     | ever seen, so contention (8 + 3) and write   |          | a probe register makes an idle decoder   | FIGURE read_latency_cycles)    |
|     | bursts (8 + 21) made the reported figure 11  |          | read a named bank with inputs idle and   |                                |
|     | to 29.                                       |          | outputs disabled.                        |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R9  | clk_axi sinks arrive at least 220 ps after   | medium   | Skew of 120 ps within each clock. Every  | +test=crossing, flat timing at |
|     | clk sinks, so 120 ps of chip-wide skew could |          | crossing sits inside the register block  | both corners (due in a later   |
|     | not hold, and a configuration bit from the   |          | between adjacent registers, and          | stage, needs the routed        |
|     | north register block to decoder 0 had about  |          | configuration and status travel on clk.  | levels)                        |
|     | 168 ps for 450 um.                           |          |                                          |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R10 | Each pair's read data ran to the spine on    | medium   | A chain of 2:1 selects through the pair  | top global route without       |
|     | its own, 1,024 read nets plus address and    |          | channels brings 256 read nets to the     | overflow (due in a later       |
|     | write data over the east macros of a row     |          | spine, about 525 of 1,312 tracks.        | stage, needs the top           |
|     | against 1,312 M6 tracks.                     |          |                                          | floorplan)                     |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| R11 | One scan_in and one scan_out port could not  | medium   | scan_in and scan_out are 54-bit buses,   | scan target check in CI and    |
|     | serve chains of at most 2,000 flops that     |          | with 10 chains in the top, 12 in the     | scan shift simulation (due in  |
|     | stay inside their level, since the top alone |          | encoder and 8 in each decoder, sized     | a later stage, need stitched   |
|     | has over 10,000 flops.                       |          | from the first synthesis.                | netlists)                      |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| C1  | LOST_TIME is two row periods, but vertical   | high     | After the last row of a frame an input   | +test=lost, +test=wrap         |
|     | blanking lasts about 11, so every input was  |          | is lost only after LOST_TIME +           | (blanking gap between frames)  |
|     | marked lost in every blanking and row 0 of   |          | VBLANK_TIME.                             |                                |
|     | every output frame went out grey.            |          |                                          |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| C2  | A master on clk could not tell which clk     | medium   | axi_phase output. The divider phase is   | +test=crossing, +test=resets   |
|     | edges were clk_axi edges, and a core reset   |          | set only after both resets were asserted | (axi_phase checked through     |
|     | alone re-set the divider under a running AXI |          | together, as the first of them is        | each reset alone)              |
|     | access.                                      |          | released.                                |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| C3  | With vout_ready flopped at the pin, the      | high     | vout_ready is exempt from the            | +test=backpressure, flat       |
|     | decoder saw a fall of ready one cycle late   |          | flop-at-pin rule and drives the output   | timing of the vout_ready path  |
|     | and changed vout_data while valid was high   |          | and skid register enables directly, with | (due in a later stage, needs   |
|     | and ready low.                               |          | a budget of 373 ps.                      | the routed levels)             |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| C4  | The registered grant reaches the FIFO a      | high     | The head is presented for one cycle, and | Murphi model crossbar (variant |
|     | cycle after its head was presented. A FIFO   |          | the FIFO then waits for the registered   | crossbar_hold fails after 4    |
|     | that kept presenting the head until it saw   |          | grant or refusal.                        | cycles), +test=onebank         |
|     | the grant had it granted twice.              |          |                                          |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| C5  | After a stall fill the late beats of the     | high     | Late beats of a filled slice are         | +test=stall, +test=resets      |
|     | slice were taken as the next slice, shifting |          | discarded, an input discards beats after |                                |
|     | every later slice, and after core reset an   |          | core reset until sof, and sof always     |                                |
|     | input in mid-frame was taken as row 0.       |          | starts row 0, slice 0.                   |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| C6  | An unplugged input is not lost for two row   | medium   | A decoder waits at most TOLERANCE cycles | +test=lost, +test=windows      |
|     | periods, and every output that used it       |          | after the first live input of a row      |                                |
|     | waited for it in each of those rows, so the  |          | completed it, and late inputs' windows   |                                |
|     | display blocks ran dry.                      |          | are grey for that row.                   |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| M1  | The progress index cannot tell row Y of one  | high     | H must be 3 or more. A decoder takes a   | Murphi model store (variant    |
|     | input frame from row Y of the next. With H = |          | row from an input only if its row tag is | store_index fails at H = 3),   |
|     | 2 an input one row behind looked one row     |          | newer than the last tag taken from that  | +test=wrap at H = 3, every     |
|     | ahead, and at H = 3 a decoder that passed    |          | input.                                   | output row once and in order   |
|     | the rows of a lost input at once reached row |          |                                          |                                |
|     | Y again while the input was still at row Y.  |          |                                          |                                |
|     | Classified by index alone, one input row was |          |                                          |                                |
|     | shown twice.                                 |          |                                          |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| M2  | With the expected tag dropped for rows that  | high     | The expected tag was to be kept and      | Murphi model store,            |
|     | do not use the input, a window starting at   |          | incremented through every output row.    | +test=windows with a window    |
|     | row 1 of a two-row frame showed the same     |          | The RTL keeps instead the last tag taken | starting below row 0           |
|     | input row in two frames.                     |          | and updates it only in rows that wait    |                                |
|     |                                              |          | for the input, see M7.                   |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| M3  | A decoder that decided a retry at D1 issued  | high     | A fetch is always read in full, and each | Murphi model store (variant    |
|     | its next fetch at once, and the 17 returns   |          | return is matched to its read through a  | store_nodrain fails),          |
|     | still due from the old fetch were taken as   |          | queue of request tags.                   | +test=backpressure (overruns   |
|     | the new fetch.                               |          |                                          | and retries counted, output in |
|     |                                              |          |                                          | step again)                    |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| M4  | With H = 3, an input that had completed only | high     | The descriptor clear after core reset    | Murphi model store (variant    |
|     | row 0 since reset was read with tag t - 1    |          | (R1) turns the read into retries and     | store_noclear fails),          |
|     | for a window at row 2, and that slot still   |          | then an overrun.                         | +test=resets with a window at  |
|     | held a valid descriptor from before the      |          |                                          | row H - 1                      |
|     | reset.                                       |          |                                          |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| M5  | A repeater stage added to the far banks only | medium   | Repeater stages are added to all banks   | Murphi model crossbar (variant |
|     | made two banks return to one decoder in the  |          | alike.                                   | crossbar_skew fails),          |
|     | same cycle, once their depths differed by    |          |                                          | +test=workload (16 probes give |
|     | two stages.                                  |          |                                          | the same latency for every     |
|     |                                              |          |                                          | bank)                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| M6  | A decoder held by vout_ready for 256 input   | low      | None. Display blocks never hold ready    | none, outside the bound of the |
|     | rows (about 16 ms) in the middle of a row    |          | for a whole frame, and the 8-bit tag is  | store model                    |
|     | finds the tags of the remaining slots        |          | part of the slot format.                 |                                |
|     | matching again and can show slices of a      |          |                                          |                                |
|     | later row.                                   |          |                                          |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| M7  | The last tag of an input was updated only in | high     | Fixed. Every row that takes nothing from | decoder partition bench        |
|     | rows that waited for it. In a 2x2 mosaic at  |          | an input, late rows included, adds one   | +test=row_tags (input 0 not    |
|     | H = 270 the upper inputs are not waited for  |          | to its last tag. The valid bit is        | waited for in 129 rows at H =  |
|     | in rows 135 to 269, so at row 0 of the next  |          | cleared while the input is lost and      | 130, output disabled for 33    |
|     | frame their row tag was 136 rows after the   |          | while the output is disabled. A step of  | frames, input late in 132      |
|     | last tag, not newer, and the output stopped  |          | 1 - H, row Y of the input frame before,  | rows) and +test=lost (input    |
|     | for about nine input frames, at H = 256 for  |          | is refused, which H of 130 to 255 and    | back with a new frame phase),  |
|     | good. The same followed an output disabled   |          | 386 to 511 need once the last tag moves  | Murphi model store (variant    |
|     | for some frames and a lost input that        |          | on.                                      | store_stale fails)             |
|     | returned with a new frame phase. A late      |          |                                          |                                |
|     | input kept its last tag as well. The store   |          |                                          |                                |
|     | model at H = 4 deadlocked.                   |          |                                          |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| T1  | The ingress passed the port on once it had   | high     | The port passes on once the last beat is | encoder partition bench        |
|     | raised ready for the 192nd beat of a slice.  |          | in the pin register, one cycle between   | +test=stall (last beat of      |
|     | A source that held back the last beat (stall |          | slices of different inputs. After a      | every slice held 1 to 4        |
|     | set, input 3 at beat 767) left the slice     |          | stall it passes on when the grey fill    | cycles, one input at a time    |
|     | open while the next input's beats were       |          | has left, and after a sof beat in        | checked) and +test=scales,     |
|     | taken, the two readies then alternated, and  |          | mid-slice it stays with that input until | +test=stall, +test=workload    |
|     | output slices were wrong. After a stall fill |          | the filled slice's choice is registered. | (193 cycles per slice with     |
|     | or a sof beat in mid-slice the next input    |          |                                          | four inputs)                   |
|     | was granted while the port could not take    |          |                                          |                                |
|     | its beats, and its ready fell inside a       |          |                                          |                                |
|     | slice.                                       |          |                                          |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| T2  | An output judged an input without a valid    | high     | Without a valid last tag an input at     | +test=onebank, decoder         |
|     | last tag, after core reset or with the       |          | distance 0 or 1 is completed, with tag t | partition bench +test=row_tags |
|     | output disabled, by its progress index       |          | or t - 1, and at any other distance it   | (output enabled with its input |
|     | alone. In +test=onebank output 0 reached row |          | waits. Only an input with a valid last   | two rows away, no overrun),    |
|     | 2 while input 1 had completed only row 0, at |          | tag can be overwritten, so a newly       | Murphi model store             |
|     | H = 4 a distance of 2, so input 1 was taken  |          | enabled output waits for its inputs to   |                                |
|     | as overwritten and row 2 went out mid-grey.  |          | come round to its row.                   |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
| T3  | The window scan ran about 11 slices ahead of | high     | The scan issues a slice only while fewer | +test=backpressure,            |
|     | the output beats. A held output went on with |          | than four issued slices, one per staging | +test=windows, +test=crossing, |
|     | rows judged long before                      |          | slot, wait for their last beat at vout.  | decoder partition bench        |
|     | (+test=backpressure), window and size        |          | A frame starts, taking the enable, size  | +test=windows (registers       |
|     | registers written before the first beat of a |          | and window shadows, only after the last  | written and enable cleared     |
|     | frame were not used for it because the       |          | beat of the frame before is taken. The   | while the last beat of a frame |
|     | shadows had been taken slices earlier        |          | output keeps 384 cycles per slice, and a | is held, frame start time) and |
|     | (+test=windows), and an output whose enable  |          | frame start costs about 130 cycles.      | +test=workload (384 cycles per |
|     | an AXI reset cleared sent about 11 more      |          |                                          | slice)                         |
|     | slices (+test=crossing).                     |          |                                          |                                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------------+
