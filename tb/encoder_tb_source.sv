// ============================================================================
// encoder_tb_source.sv : one video input of the encoder bench
// ============================================================================

module encoder_tb_source #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  longint      cycle,
  input  bit          start,
  input  bit          restart,
  input  int          junk_beats,
  input  bit          tail,
  input  bit          gaps,
  input  bit          hold_last,
  input  bit          cut,
  input  int          twice_at,
  input  int          twice_gap,
  input  int          sof_frames,
  input  bit          timed,
  output logic [79:0] data,
  output logic        valid,
  output logic        sof,
  input  logic        ready,
  output bit          active,
  output bit          finished,
  output int          errors,
  output int          longest_slice,
  output int          slices_timed,
  output longint      fill_start,
  output longint      fill_cleared_after,
  output longint      tail_start
);

  localparam int BEATS      = 192;
  localparam int MAX_BEATS  = 64 * BEATS;
  localparam int MAX_PAUSES = 16;
  localparam int STALL      = 256;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [83:0] beats [0:MAX_BEATS-1];
  logic [63:0] pauses [0:MAX_PAUSES-1];
  int          beat_count;
  int          pause_count;
  int          row_beats;
  bit          first_sof_only;

  initial begin
    string root;
    string folder;
    string path;
    string text;
    int    handle;
    logic [31:0] params [0:3];

    data               = '0;
    valid              = 1'b0;
    sof                = 1'b0;
    active             = 1'b0;
    finished           = 1'b0;
    errors             = 0;
    longest_slice      = 0;
    slices_timed       = 0;
    fill_start         = -1;
    fill_cleared_after = -1;
    tail_start         = -1;
    beat_count         = 0;
    pause_count        = 0;
    for (int n = 0; n < MAX_BEATS; n++) begin
      beats[n] = '1;
    end
    for (int n = 0; n < MAX_PAUSES; n++) begin
      pauses[n] = '1;
    end

    if (!$value$plusargs("cases=%s", root)) begin
      root = "tests/cases";
    end
    if (!$value$plusargs("set=%s", folder)) begin
      folder = "workload";
    end
    folder = {root, "/", folder};
    $readmemh($sformatf("%s/params.hex", folder), params);
    row_beats = BEATS * int'(params[0]);

    // With sof=first the stream is one long frame that wraps by its height
    first_sof_only = 1'b0;
    if ($value$plusargs("sof=%s", text) && text == "first") begin
      first_sof_only = 1'b1;
    end

    path   = $sformatf("%s/vin%0d.hex", folder, INDEX);
    handle = $fopen(path, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh(path, beats);
      while (beat_count < MAX_BEATS && beats[beat_count][83:81] == 3'b000) begin
        beat_count++;
      end
      active = 1'b1;
    end

    path   = $sformatf("%s/pause%0d.hex", folder, INDEX);
    handle = $fopen(path, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh(path, pauses);
      while (pause_count < MAX_PAUSES && pauses[pause_count] != '1) begin
        pause_count++;
      end
    end
  end

  function automatic int pause_at(input int beat);
    for (int n = 0; n < pause_count; n++) begin
      if (int'(pauses[n][59:32]) == beat) begin
        return n;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Beat transfer
  // ==========================================================================

  bit     aborted;
  longint taken_at;

  // Drives at the falling edge, where ready is settled for the next rising
  // edge. A beat is taken at that edge when ready is 1, and the task returns
  // one falling edge later. During a reset the beat stays presented and the
  // task returns as soon as the bench restarts the stream.
  task automatic send(input logic [79:0] beat_data, input logic beat_sof);
    data  = beat_data;
    sof   = beat_sof;
    valid = 1'b1;
    forever begin
      if (restart) begin
        aborted = 1'b1;
        return;
      end
      if (ready === 1'b1) begin
        taken_at = cycle;
        @(negedge clk);
        valid = 1'b0;
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic idle(input int cycles);
    valid = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      if (restart) begin
        aborted = 1'b1;
        return;
      end
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Stream
  // ==========================================================================

  int     beat;
  longint slice_first;
  bit     slice_clean;
  bit     slice_filled;
  bit     fill_open;
  bit     cut_sof;

  task automatic play();
    int pause;
    int cycles;

    beat    = 0;
    cut_sof = 1'b0;
    while (beat < beat_count) begin
      if (beat % BEATS == 0) begin
        slice_clean  = !cut_sof;
        slice_filled = 1'b0;
      end

      // Frames of twice_gap beats each, sof_frames of them, from a sof
      // beat inside a slice. The next sof beat starts the set's next slice.
      if (beat == twice_at) begin
        for (int n = 0; n < sof_frames * twice_gap; n++) begin
          send(beats[beat + n][79:0], n % twice_gap == 0);
          if (aborted) begin
            return;
          end
        end
        beat    = (beat / BEATS + 1) * BEATS;
        cut_sof = 1'b1;
        continue;
      end

      // Pauses from the vector set, or short random gaps
      pause = pause_at(beat);

      // In place of a fill, the next slice starts at once with sof. The
      // encoder codes the same grey-filled slice, and the frame restarts.
      if (pause >= 0 && cut && int'(pauses[pause][31:0]) >= STALL && beat % BEATS != 0) begin
        beat    = (beat / BEATS + 1) * BEATS;
        cut_sof = 1'b1;
        continue;
      end
      if (pause >= 0) begin
        cycles      = int'(pauses[pause][31:0]);
        slice_clean = 1'b0;
        if (cycles >= STALL && beat % BEATS != 0) begin
          fill_start         = cycle;
          fill_cleared_after = -1;
          fill_open          = 1'b1;
          slice_filled       = 1'b1;
        end
        idle(cycles);
        if (aborted) begin
          return;
        end
        if (pauses[pause][63:60] != 4'd0) begin
          beat = (beat / BEATS + 1) * BEATS;
          continue;
        end
      end else if (hold_last && beat % BEATS == BEATS - 1) begin
        slice_clean = 1'b0;
        idle(1 + (beat / BEATS + INDEX) % 4);
        if (aborted) begin
          return;
        end
      end else if (gaps && beat % BEATS != 0 && $urandom_range(15) == 0) begin
        slice_clean = 1'b0;
        idle($urandom_range(6, 1));
        if (aborted) begin
          return;
        end
      end

      send(beats[beat][79:0], beats[beat][80] && (beat == 0 || !first_sof_only) || cut_sof);
      cut_sof = 1'b0;
      if (aborted) begin
        return;
      end

      // Slice time, and the first slice completed normally after a fill
      if (beat % BEATS == 0) begin
        slice_first = taken_at;
      end
      if (beat % BEATS == BEATS - 1) begin
        if (slice_clean && timed) begin
          slices_timed++;
          if (int'(taken_at - slice_first + 1) > longest_slice) begin
            longest_slice = int'(taken_at - slice_first + 1);
          end
          if (taken_at - slice_first + 1 != BEATS) begin
            errors++;
            $display("ERROR input %0d: slice %0d took %0d cycles, not %0d",
                     INDEX, beat / BEATS, taken_at - slice_first + 1, BEATS);
          end
        end
        if (fill_open && !slice_filled) begin
          fill_cleared_after = taken_at;
          fill_open          = 1'b0;
        end
      end
      beat++;
    end

    // A partial slice cut by a sof, then one whole slice of the new frame
    if (tail) begin
      tail_start = cycle;
      for (int n = 0; n < 70; n++) begin
        send(beats[n][79:0], 1'b0);
        if (aborted) begin
          return;
        end
      end
      for (int n = 0; n < BEATS; n++) begin
        send(beats[n][79:0], n == 0);
        if (aborted) begin
          return;
        end
      end
    end
  endtask

  initial begin
    int junk;

    aborted   = 1'b0;
    taken_at  = 0;
    fill_open = 1'b0;
    #1;
    wait (active && start);

    // Beats ahead of the first sof, which the encoder must discard
    for (junk = 0; junk < junk_beats && !aborted; junk++) begin
      send({$urandom, $urandom, $urandom}, 1'b0);
    end

    forever begin
      if (!aborted) begin
        play();
      end
      if (!aborted) begin
        valid    = 1'b0;
        finished = 1'b1;
        wait (restart);
      end

      // After a core reset the rest of the row goes out without sof and
      // must be discarded, then the stream starts again
      wait (!restart);
      @(negedge clk);
      aborted    = 1'b0;
      finished   = 1'b0;
      fill_open  = 1'b0;
      fill_start = -1;
      if (beat < beat_count) begin
        for (int n = beat; n < (beat / row_beats + 1) * row_beats && !beats[n][80]; n++) begin
          send(beats[n][79:0], 1'b0);
          if (aborted) begin
            break;
          end
        end
      end
    end
  end

endmodule
