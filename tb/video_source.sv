// ============================================================================
// video_source.sv : video input driver and encoder mirror
// ============================================================================

module video_source #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  output logic [79:0] data,
  output logic        valid,
  output logic        sof,
  input  logic        ready
);

  import splicer_tb_pkg::*;
  import slice_codec_pkg::*;

  logic [79:0] next_data  = '0;
  logic        next_valid = 1'b0;
  logic        next_sof   = 1'b0;
  bit          junk_beat  = 1'b0;
  bit          in_slice   = 1'b0;
  bit          sof_cut    = 1'b0;
  int          hold_left  = 0;
  int          gap_left   = 0;
  bit          refused    = 1'b0;
  bit          overtaken  = 1'b0;
  int          early      = 0;
  int          holder     = -1;

  initial begin
    data  = '0;
    valid = 1'b0;
    sof   = 1'b0;
  end

  // ==========================================================================
  // Encoder mirror
  // ==========================================================================

  function automatic void record_row();
    int k;
    k = rows_sent[INDEX];
    if (k >= MAX_ROWS) begin
      fail($sformatf("input %0d: more rows than the bench holds", INDEX));
      return;
    end
    row_first_slice[INDEX][k] = sent_slices[INDEX] - encoder_width[INDEX];
    row_width[INDEX][k]       = encoder_width[INDEX];
    row_index[INDEX][k]       = encoder_y[INDEX];
    row_sent[INDEX][k]        = cycle;
    rows_sent[INDEX]          = k + 1;
  endfunction

  // One slice leaves the ingress, filled with grey from encoder_beat on when filled is set
  function automatic void finish_slice(bit filled);
    slice_t samples;
    slice_t decoded;
    int     stream;
    int     first;
    int     fill_from;
    int     n;
    int     scale;

    stream    = encoder_stream[INDEX];
    first     = encoder_start[INDEX] / BEATS;
    fill_from = filled ? encoder_beat[INDEX] : BEATS;
    n         = sent_slices[INDEX];
    if (n >= MAX_SENT) begin
      fail($sformatf("input %0d: more slices than the bench holds", INDEX));
      return;
    end

    // The model's slice where the bench sent it as the model did, else the bench's coder
    if (encoder_aligned[INDEX] && first < stream_slices[stream] && fill_from == stream_fill[stream][first] &&
        encoder_scale[INDEX] == model_scale_before(stream, first)) begin
      for (int b = 0; b < BEATS; b++) begin
        sent_decoded[INDEX][n * BEATS + b] = stream_decoded[stream][first * BEATS + b];
      end
      encoder_scale[INDEX] = int'(stream_scale[stream][first]);
    end else begin
      for (int b = 0; b < BEATS; b++) begin
        samples[b] = b >= fill_from ? GREY_BEAT : encoder_samples[INDEX][b];
      end
      code_slice(samples, encoder_scale[INDEX], decoded, scale);
      for (int b = 0; b < BEATS; b++) begin
        sent_decoded[INDEX][n * BEATS + b] = decoded[b];
      end
      encoder_scale[INDEX] = scale;
    end

    if (filled) begin
      encoder_fills[INDEX]++;
    end
    sent_slices[INDEX] = n + 1;
    encoder_beat[INDEX] = 0;
    encoder_x[INDEX]++;
    if (encoder_x[INDEX] == encoder_width[INDEX]) begin
      record_row();
      encoder_x[INDEX] = 0;
      encoder_y[INDEX]++;
      if (encoder_y[INDEX] == encoder_height[INDEX]) begin
        encoder_y[INDEX] = 0;
      end
    end
  endfunction

  // A beat taken by the ingress, treated as the encoder must treat it
  function automatic void take_beat(logic [79:0] beat, logic start, int position, bit junk);
    if (start) begin
      for (int j = 0; j < INPUTS; j++) begin
        if (encoder_late_sof[j] && encoder_late_next[j] == INDEX && encoder_beat[INDEX] > 0) begin
          encoder_late_held[j] = 1'b1;
        end
      end
      encoder_late_sof[INDEX]  = encoder_beat[INDEX] > 0 && encoder_passed[INDEX];
      encoder_late_next[INDEX] = -1;
      encoder_late_held[INDEX] = 1'b0;
      if (encoder_beat[INDEX] > 0) begin
        finish_slice(1'b1);
        close_slice(1'b0);
      end
      encoder_wait_sof[INDEX] = 1'b0;
      encoder_discard[INDEX]  = 0;
      encoder_x[INDEX]        = 0;
      encoder_y[INDEX]        = 0;
      encoder_width[INDEX]    = frame_width;
      encoder_height[INDEX]   = frame_height;
    end else if (encoder_wait_sof[INDEX]) begin
      return;
    end else if (encoder_discard[INDEX] > 0) begin
      encoder_discard[INDEX]--;
      return;
    end

    // One input at a time, for a whole slice. Once the last ready of a slice
    // has found no beat, the next input may send EARLY_BEATS beats ahead.
    if (encoder_beat[INDEX] == 0) begin
      early  = 0;
      holder = -1;
    end
    for (int j = 0; j < INPUTS; j++) begin
      if (j != INDEX && encoder_waiting[j]) begin
        if (early == 0 && encoder_beat[INDEX] > 0) begin
          fail($sformatf("input %0d: beat %0d taken while the slice of input %0d waits for its last beat", INDEX,
                         encoder_beat[INDEX], j));
        end
        early++;
        holder = j;
        if (early == EARLY_BEATS + 1) begin
          fail($sformatf("input %0d: %0d beats taken before the last beat of input %0d", INDEX, early, j));
        end
      end
    end

    // A sof beat taken after the last ready of a slice waits in its port with
    // the beat after it while one slice of the next input is taken. When that
    // slice is cut by sof as well, the waiting slice goes next.
    for (int j = 0; j < INPUTS; j++) begin
      if (j == INDEX || encoder_beat[j] == 0 || encoder_waiting[j] ||
          encoder_waiting[INDEX] && encoder_beat[j] <= EARLY_BEATS ||
          encoder_late_sof[INDEX] && encoder_beat[INDEX] <= 1 ||
          encoder_late_sof[INDEX] && encoder_late_held[INDEX] && encoder_late_next[INDEX] == j &&
          encoder_beat[j] <= 2) begin
        continue;
      end
      if (encoder_late_sof[j] && encoder_beat[j] <= 2 &&
          (encoder_late_next[j] < 0 || encoder_late_next[j] == INDEX &&
           (encoder_late_held[j] ? encoder_beat[INDEX] <= 1 : encoder_beat[INDEX] > 0))) begin
        encoder_late_next[j] = INDEX;
      end else begin
        fail($sformatf("input %0d: beat taken while the slice of input %0d has %0d of 192 beats", INDEX, j,
                       encoder_beat[j]));
      end
    end

    if (encoder_beat[INDEX] == 0) begin
      encoder_start[INDEX]   = position;
      encoder_stream[INDEX]  = source_stream[INDEX];
      encoder_aligned[INDEX] = !junk && position % BEATS == 0;
      encoder_first[INDEX]   = cycle;

      // Interval from the slice start before, of any input, with every input valid since
      if (ingress_paced && ingress_start >= 0 && int'(cycle - ingress_start) > enc_slice_cycles) begin
        enc_slice_cycles = int'(cycle - ingress_start);
      end
      ingress_start = cycle;
      ingress_paced = 1'b1;
    end else if (junk || position != encoder_start[INDEX] + encoder_beat[INDEX]) begin
      encoder_aligned[INDEX] = 1'b0;
    end
    encoder_samples[INDEX][encoder_beat[INDEX]] = beat;
    encoder_beat[INDEX]++;
    if (encoder_beat[INDEX] == BEATS) begin
      if (int'(cycle - encoder_first[INDEX]) + 1 > enc_slice_span) begin
        enc_slice_span = int'(cycle - encoder_first[INDEX]) + 1;
      end
      if (ingress_first == 0) begin
        ingress_first = encoder_first[INDEX];
      end
      ingress_last = cycle;
      ingress_slices++;
      finish_slice(1'b0);
    end
  endfunction

  // The slice has ended, by its last beat, a fill or a frame start. The
  // grey beat of a fill leaves a cycle after the stall count ends.
  function automatic void close_slice(bit filled);
    if (encoder_passed[INDEX]) begin
      encoder_passed[INDEX] = 1'b0;
      encoder_closed[INDEX] = cycle + longint'(filled);
    end
  endfunction

  // Early beats wait while the slice before is open and for EARLY_RESUME cycles after it
  function automatic bit early_wait();
    return early > 0 && early == encoder_beat[INDEX] && holder >= 0 &&
           (encoder_waiting[holder] || cycle <= encoder_closed[holder] + EARLY_RESUME);
  endfunction

  // ==========================================================================
  // Port handshake
  // ==========================================================================

  always @(posedge clk) begin
    if (!valid || core_reset) begin
      ingress_paced = 1'b0;
    end

    // The last ready of a slice, with 191 beats in and no refused ready just before
    if (!core_reset && ready && encoder_beat[INDEX] == BEATS - 1 && !refused) begin
      encoder_passed[INDEX] = 1'b1;
    end
    refused = !core_reset && ready && !valid && encoder_beat[INDEX] > 0;

    if (core_reset) begin
      // Beats taken while the reset spreads are lost, and the source keeps its place
      encoder_idle[INDEX]     = 0;
      encoder_passed[INDEX]   = 1'b0;
      encoder_late_sof[INDEX] = 1'b0;
      in_slice = 1'b0;
      sof_cut  = 1'b0;
      early    = 0;
      holder   = -1;
    end else if (valid && ready) begin
      if (sof && in_slice) begin
        sof_cut = 1'b1;
      end
      take_beat(data, sof, junk_beat ? -1 : source_position[INDEX], junk_beat);
      if (taken_after_reset[INDEX] == 0) begin
        taken_after_reset[INDEX] = cycle;
      end
      encoder_idle[INDEX] = 0;
      if (junk_beat) begin
        source_junk[INDEX]--;
      end else begin
        if (source_remaining[INDEX] > 0) begin
          source_remaining[INDEX]--;
        end
        if (sof) begin
          source_frame_left[INDEX] = frame_width * frame_height * BEATS;
        end
        source_frame_left[INDEX]--;
        source_position[INDEX]++;
        if (source_row_gap[INDEX] > 0 && source_frame_left[INDEX] % (frame_width * BEATS) == 0) begin
          gap_left = source_row_gap[INDEX];
        end
        source_sof_next[INDEX] = source_frame_left[INDEX] == 0;
        if (source_position[INDEX] == source_jump_from[INDEX]) begin
          source_position[INDEX]  = source_jump_to[INDEX];
          source_sof_next[INDEX]  = 1'b1;
          source_jump_from[INDEX] = -1;
        end
        if (source_position[INDEX] >= stream_slices[source_stream[INDEX]] * BEATS) begin
          if (source_loop[INDEX]) begin
            source_position[INDEX] = 0;
          end else begin
            source_play[INDEX] = 1'b0;
          end
        end
        if (source_remaining[INDEX] == 0) begin
          source_play[INDEX] = 1'b0;
        end
      end
      in_slice = encoder_beat[INDEX] > 0;
      if (!in_slice) begin
        sof_cut = 1'b0;
        close_slice(1'b0);
        encoder_late_sof[INDEX] = 1'b0;
      end
    end else begin
      // No bubble inside a slice while the source keeps its beats coming. A
      // slice opened by a sof inside another waits until the cut slice has
      // its scale, so ready may fall in it, and so may a slice whose first
      // beats came before the last beat of the slice before.
      if (valid && in_slice && !sof_cut && !early_wait()) begin
        fail($sformatf("input %0d: ready fell inside a slice (beat %0d)", INDEX, encoder_beat[INDEX]));
      end
      if (valid && !ready && early > 0 && early == encoder_beat[INDEX] && !sof_cut && !early_wait()) begin
        fail($sformatf("input %0d: ready still low %0d cycles after the slice before it ended (beat %0d)", INDEX,
                       cycle - encoder_closed[holder], encoder_beat[INDEX]));
        early = 0;
      end
      in_slice = 1'b0;

      // The encoder counts idle cycles only once the slice before has left
      overtaken = 1'b0;
      for (int j = 0; j < INPUTS; j++) begin
        overtaken |= encoder_late_sof[j] && encoder_late_held[j] && encoder_late_next[j] == INDEX;
      end
      if (early > 0 && early == encoder_beat[INDEX] && holder >= 0 && encoder_waiting[holder] || overtaken) begin
        encoder_idle[INDEX] = 0;
      end else if (encoder_beat[INDEX] > 0) begin
        encoder_idle[INDEX]++;
        if (encoder_idle[INDEX] == STALL_CYCLES) begin
          // The ingress completes the slice with grey and drops its missing beats
          encoder_discard[INDEX] = BEATS - encoder_beat[INDEX];
          finish_slice(1'b1);
          close_slice(1'b1);
          encoder_late_sof[INDEX] = 1'b0;
        end
      end
    end

    // Gap after a row, then planned pauses before a held beat
    if (gap_left > 0) begin
      gap_left--;
    end else if (hold_left > 0) begin
      hold_left--;
      if (hold_left == 0 && pause_skip[source_stream[INDEX]][source_next_pause[INDEX] - 1]) begin
        source_position[INDEX] = (source_position[INDEX] / (frame_width * frame_height * BEATS) + 1) *
                                 frame_width * frame_height * BEATS;
        source_sof_next[INDEX] = 1'b1;
      end
    end else if (source_play[INDEX] && source_pauses[INDEX] && source_junk[INDEX] == 0 &&
                 source_next_pause[INDEX] < pause_count[source_stream[INDEX]] &&
                 source_position[INDEX] == pause_beat[source_stream[INDEX]][source_next_pause[INDEX]]) begin
      hold_left = pause_cycles[source_stream[INDEX]][source_next_pause[INDEX]];
      source_next_pause[INDEX]++;
    end

    // Next beat
    junk_beat  = 1'b0;
    next_valid = 1'b0;
    if (source_junk[INDEX] > 0) begin
      junk_beat  = 1'b1;
      next_valid = 1'b1;
      next_data  = stream_beat[source_stream[INDEX]][source_position[INDEX]][79:0];
      next_sof   = 1'b0;
    end else if (source_play[INDEX] && hold_left == 0 && gap_left == 0) begin
      next_valid = 1'b1;
      next_data  = stream_beat[source_stream[INDEX]][source_position[INDEX]][79:0];
      next_sof   = source_sof_next[INDEX];
    end

    // A beat that comes back within a few cycles of the fill time could go either way
    if (next_valid && !valid && encoder_beat[INDEX] > 0 && !core_reset &&
        encoder_idle[INDEX] >= STALL_CYCLES - STALL_MARGIN && encoder_idle[INDEX] < STALL_CYCLES) begin
      fail($sformatf("input %0d: bench resumed a held slice too close to the fill time", INDEX));
    end
  end

  always @(negedge clk) begin
    encoder_waiting[INDEX] = encoder_passed[INDEX] && encoder_beat[INDEX] > 0;
    valid <= next_valid;
    data  <= next_data;
    sof   <= next_valid & next_sof;
  end

endmodule
