// ============================================================================
// video_sink.sv : video output receiver and splice scoreboard
// ============================================================================

module video_sink #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic [79:0] data,
  input  logic        valid,
  input  logic        sof,
  output logic        ready
);

  import splicer_tb_pkg::*;

  localparam int UNDECIDED  = -2;
  localparam int SHOWN_GREY = -1;

  // Ready pattern, set by the test
  bit          hold         = 1'b0;
  int unsigned ready_chance = 100;

  // Frame being received
  bit          in_frame          = 1'b0;
  bit          restarted         = 1'b1;
  int          shown_width       = 0;
  int          shown_height      = 0;
  window_t     windows [WINDOWS];
  int          beat              = 0;
  int          column            = 0;
  int          row               = 0;
  longint      row_start         = 0;
  longint      row_input         = 0;
  longint      row_before_end    = 0;
  longint      slice_first       = 0;
  bit          slice_paced       = 1'b1;
  bit          interval_paced    = 1'b0;
  longint      frame_end         = 0;
  int          stream_beat_count = 0;
  int          vout_reported     = -1;
  logic [79:0] slice_beats [BEATS];

  // Row instance per input: expected next, and the one this row uses
  int          expected     [INPUTS];
  int          row_instance [INPUTS];

  // Handshake history
  logic        was_stalled  = 1'b0;
  logic [79:0] stalled_data = '0;
  logic        stalled_sof  = 1'b0;
  logic        next_ready   = 1'b1;

  initial begin
    ready = 1'b0;
    for (int i = 0; i < INPUTS; i++) begin
      expected[i]     = 0;
      row_instance[i] = UNDECIDED;
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic bit slice_matches(int i, int slice);
    for (int b = 0; b < BEATS; b++) begin
      if (slice_beats[b] !== sent_decoded[i][slice * BEATS + b]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit slice_is_grey();
    for (int b = 0; b < BEATS; b++) begin
      if (slice_beats[b] !== GREY_BEAT) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Instance k of input i can feed output row row at column c
  function automatic bit instance_fits(int i, int k, int c);
    return k >= 0 && k < rows_sent[i] && row_sent[i][k] < row_start &&
           row_index[i][k] == row && c < row_width[i][k];
  endfunction

  // First differing beat, for the report
  function automatic string difference(int i, int slice);
    for (int b = 0; b < BEATS; b++) begin
      if (slice_beats[b] !== sent_decoded[i][slice * BEATS + b]) begin
        return $sformatf("beat %0d is %h, expected %h", b, slice_beats[b], sent_decoded[i][slice * BEATS + b]);
      end
    end
    return "no difference";
  endfunction

  // Any sent slice that the output shows instead, for the report
  function automatic string look_up();
    for (int i = 0; i < INPUTS; i++) begin
      for (int n = sent_slices[i] - 1; n >= 0; n--) begin
        if (slice_matches(i, n)) begin
          return $sformatf(" (it is slice %0d of input %0d)", n, i);
        end
      end
    end
    return "";
  endfunction

  function automatic void check_slice();
    int    source_input;
    int    source_column;
    int    k;
    int    latest;
    bit    grey;
    bit    found;
    string place;

    place = $sformatf("output %0d frame %0d row %0d column %0d", INDEX, output_frames[INDEX], row, column);
    grey  = slice_is_grey();

    // Window lookup, highest priority first
    found = 1'b0;
    source_input  = 0;
    source_column = 0;
    for (int w = 0; w < WINDOWS && !found; w++) begin
      if (windows[w].enable && column >= int'(windows[w].x0) && column <= int'(windows[w].x1) &&
          row >= int'(windows[w].y0) && row <= int'(windows[w].y1)) begin
        found = 1'b1;
        source_input  = int'(windows[w].source);
        source_column = int'(windows[w].sx) + column - int'(windows[w].x0);
      end
    end
    if (!found || source_column >= shown_width) begin
      if (!grey) begin
        fail($sformatf("%s: shows data where mid-grey is expected (%s)", place,
                       found ? "source column past the frame" : "no window"));
      end
      return;
    end

    // Once grey, an input stays grey for the rest of the row
    if (row_instance[source_input] == SHOWN_GREY) begin
      if (!grey) begin
        fail($sformatf("%s: input %0d shows data after a grey slice in the same row", place, source_input));
      end
      output_grey[INDEX]++;
      return;
    end

    k = row_instance[source_input] == UNDECIDED ? expected[source_input] : row_instance[source_input];
    if (instance_fits(source_input, k, source_column) &&
        slice_matches(source_input, row_first_slice[source_input][k] + source_column)) begin
      if (row_instance[source_input] == UNDECIDED) begin
        row_instance[source_input] = k;
        if (row_sent[source_input][k] > row_input) begin
          row_input = row_sent[source_input][k];
        end
        latest = rows_before(source_input, row_start - LAG_MARGIN) - 1;
        if (lag_check[INDEX] && latest - k > 1) begin
          fail($sformatf("%s: shows row instance %0d of input %0d while instance %0d was sent long before",
                         place, k, source_input, latest));
        end
      end
      return;
    end

    if (grey) begin
      if (debug) begin
        note($sformatf("%s: grey for input %0d instance %0d, row start %0d, rows sent %0d, last sent %0d",
                       place, source_input, k, row_start, rows_sent[source_input],
                       rows_sent[source_input] > 0 ? row_sent[source_input][rows_sent[source_input] - 1] : 0));
      end
      if (grey_allowed[INDEX][source_input] ||
          (!instance_fits(source_input, k, source_column) && !input_live[source_input])) begin
        row_instance[source_input] = SHOWN_GREY;
        output_grey[INDEX]++;
        return;
      end
      if (instance_fits(source_input, k, source_column)) begin
        fail($sformatf("%s: mid-grey where input %0d row instance %0d is expected", place, source_input, k));
      end else begin
        fail($sformatf("%s: mid-grey for live input %0d, the row started before its row instance %0d was sent",
                       place, source_input, k));
      end
      row_instance[source_input] = SHOWN_GREY;
      return;
    end

    // Another completed instance of this row
    latest = rows_before(source_input, row_start) - 1;
    for (int other = latest; other >= 0; other--) begin
      if (other != k && instance_fits(source_input, other, source_column) &&
          slice_matches(source_input, row_first_slice[source_input][other] + source_column)) begin
        if (resync_allowed[INDEX] && row_instance[source_input] == UNDECIDED && other > k) begin
          row_instance[source_input] = other;
          expected[source_input]     = other;
          output_resyncs[INDEX]++;
          return;
        end
        fail($sformatf("%s: shows row instance %0d of input %0d where instance %0d is expected",
                       place, other, source_input, k));
        row_instance[source_input] = other;
        return;
      end
    end

    if (instance_fits(source_input, k, source_column)) begin
      fail($sformatf("%s: input %0d row instance %0d slice %0d differs, %s%s", place, source_input, k,
                     row_first_slice[source_input][k] + source_column,
                     difference(source_input, row_first_slice[source_input][k] + source_column), look_up()));
    end else begin
      fail($sformatf("%s: shows data that no completed row of input %0d holds (expected %s)", place,
                     source_input, k < rows_before(source_input, row_start) ? "another row" : "mid-grey"));
    end
  endfunction

  function automatic void start_frame();
    // A held size is the run's own account of the frame start, so the time of the write is not judged
    if (config_timing && !restarted && held_height[INDEX] == 0 && config_written > frame_end - 32) begin
      fail($sformatf("output %0d: bench wrote configuration too close to a frame start", INDEX));
    end
    if (!output_enable[INDEX] && config_timing) begin
      fail($sformatf("output %0d: frame started while the output is disabled", INDEX));
    end
    // A frame that starts just after the output was disabled keeps the last enabled setup
    if (output_enable[INDEX] || shown_width == 0) begin
      shown_width = frame_width;
      shown_height = frame_height;
      for (int w = 0; w < WINDOWS; w++) begin
        windows[w] = window_register[INDEX][w];
      end
    end
    if (held_height[INDEX] > 0) begin
      shown_width        = held_width[INDEX];
      shown_height       = held_height[INDEX];
      held_width[INDEX]  = 0;
      held_height[INDEX] = 0;
    end
    in_frame  = 1'b1;
    restarted = 1'b0;
    row       = 0;
    column    = 0;
    beat      = 0;
  endfunction

  function automatic void end_row();
    if (debug && INDEX == 0) begin
      note($sformatf("output 0 row %0d started %0d, last input row sent %0d", row, row_start, row_input));
    end
    // Latency from the later of the input row and the end of the row before
    if (row_input > 0 && row_start >= latency_from && row_start - row_input > latency_max[INDEX] &&
        row_input >= row_before_end) begin
      latency_max[INDEX] = row_start - row_input;
    end
    if (row_input > 0 && row_start >= latency_from && row_start - row_before_end > latency_max[INDEX] &&
        row_input < row_before_end) begin
      latency_max[INDEX] = row_start - row_before_end;
    end
    row_input      = 0;
    row_before_end = cycle;
    for (int i = 0; i < INPUTS; i++) begin
      expected[i]     = (row_instance[i] >= 0 ? row_instance[i] : expected[i]) + 1;
      row_instance[i] = UNDECIDED;
    end
    output_rows[INDEX]++;
    column = 0;
    row++;
    if (row == shown_height) begin
      in_frame  = 1'b0;
      frame_end = cycle;
      output_frames[INDEX]++;
    end
  endfunction

  // ==========================================================================
  // Port handshake
  // ==========================================================================

  always @(posedge clk) begin
    if (core_reset) begin
      in_frame          = 1'b0;
      restarted         = 1'b1;
      was_stalled       = 1'b0;
      stream_beat_count = 0;
      vout_reported     = -1;
      frame_end         = cycle;
      for (int i = 0; i < INPUTS; i++) begin
        expected[i]     = 0;
        row_instance[i] = UNDECIDED;
      end
    end else begin
      // Valid and its beat hold until taken
      if (was_stalled && (!valid || data !== stalled_data || sof !== stalled_sof)) begin
        fail($sformatf("output %0d: beat withdrawn or changed while ready was low", INDEX));
      end
      was_stalled  = valid && !ready;
      stalled_data = data;
      stalled_sof  = sof;
      if (in_frame && beat > 0 && !ready) begin
        slice_paced = 1'b0;
      end
      if (!ready) begin
        interval_paced = 1'b0;
      end

      if (valid && ready) begin
        // Against the model's composed output, one report per slice
        if (vout_check[INDEX] && stream_beat_count < vout_length[INDEX] &&
            {sof, data} !== vout_beat[INDEX][stream_beat_count][80:0] &&
            stream_beat_count / BEATS != vout_reported) begin
          fail($sformatf("output %0d beat %0d: %h, the model's output is %h", INDEX, stream_beat_count,
                         {sof, data}, vout_beat[INDEX][stream_beat_count][80:0]));
          vout_reported = stream_beat_count / BEATS;
        end
        stream_beat_count++;

        if (sof) begin
          if (in_frame) begin
            fail($sformatf("output %0d: frame start inside a frame (row %0d column %0d beat %0d)",
                           INDEX, row, column, beat));
          end
          start_frame();
        end else if (!in_frame) begin
          fail($sformatf("output %0d: beat outside a frame", INDEX));
          in_frame  = 1'b1;
          restarted = 1'b0;
        end

        if (beat == 0) begin
          // Interval from the first beat of the slice before in the row, ready high throughout
          if (column > 0 && interval_paced && int'(cycle - slice_first) > dec_slice_cycles) begin
            dec_slice_cycles = int'(cycle - slice_first);
          end
          slice_first    = cycle;
          slice_paced    = 1'b1;
          interval_paced = 1'b1;
          if (column == 0) begin
            if (row_gap_limit > 0 && output_last[INDEX] > 0 && cycle - output_last[INDEX] > row_gap_limit) begin
              fail($sformatf("output %0d: row %0d started %0d cycles after the previous one", INDEX, row,
                             cycle - output_last[INDEX]));
            end
            row_start          = cycle;
            output_last[INDEX] = cycle;
          end
        end
        slice_beats[beat] = data;
        beat++;
        if (beat == BEATS) begin
          if (slice_paced && slice_limit > 0 && int'(cycle - slice_first) + 1 > slice_limit) begin
            fail($sformatf("output %0d frame %0d row %0d column %0d: slice took %0d cycles with ready high",
                           INDEX, output_frames[INDEX], row, column, int'(cycle - slice_first) + 1));
          end
          if (shown_width > 0) begin
            check_slice();
          end
          beat = 0;
          column++;
          if (column >= shown_width) begin
            end_row();
          end
        end
      end
    end

    output_beats[INDEX]  = stream_beat_count;
    sink_row[INDEX]      = row;
    sink_column[INDEX]   = column;
    sink_in_frame[INDEX] = in_frame;
    next_ready = !hold && ($urandom_range(99) < ready_chance);
  end

  always @(negedge clk) begin
    ready <= next_ready;
  end

endmodule
