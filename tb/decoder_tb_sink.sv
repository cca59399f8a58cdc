// ============================================================================
// decoder_tb_sink.sv : display side and output checks of the decoder bench
// ============================================================================

module decoder_tb_sink (
  input  logic        clk,
  input  longint      cycle,
  input  bit          clear,
  input  logic [79:0] vout_data,
  input  logic        vout_valid,
  input  logic        vout_sof,
  output logic        vout_ready,
  input  int          ready_mode,
  input  bit          hold_empty,
  input  bit          timed,
  input  int          slice_cycles,
  output int          errors
);

  localparam int BEATS      = 192;
  localparam int MAX_SLICES = 64;
  localparam int MAX_ROWS   = 2048;
  localparam logic [79:0] GREY = {8{10'd512}};

  // ==========================================================================
  // Decoded slices of every input
  // ==========================================================================

  logic [79:0] dec [0:4*MAX_SLICES*BEATS-1];
  string       folder;
  int          width;
  int          height;
  int          frames;
  int          slices;

  initial begin
    string root;
    string set_name;
    logic [31:0] params [0:3];

    if (!$value$plusargs("cases=%s", root)) begin
      root = "tests/cases";
    end
    if (!$value$plusargs("set=%s", set_name)) begin
      set_name = "workload";
    end
    folder = {root, "/", set_name};
    $readmemh($sformatf("%s/params.hex", folder), params);
    width  = int'(params[0]);
    height = int'(params[1]);
    frames = int'(params[2]);
    slices = int'(params[3]);
    for (int n = 0; n < 4 * MAX_SLICES * BEATS; n++) begin
      dec[n] = GREY;
    end
    for (int i = 0; i < 4; i++) begin
      int handle;
      handle = $fopen($sformatf("%s/dec%0d.hex", folder, i), "r");
      if (handle != 0) begin
        $fclose(handle);
        $readmemh($sformatf("%s/dec%0d.hex", folder, i), dec, i * MAX_SLICES * BEATS);
      end
    end
  end

  // ==========================================================================
  // Expected slices
  // ==========================================================================

  typedef struct {
    bit first;
    int frame;
    int row;
    int column;
    int source;
    int index;
    bit either;
  } slice_t;

  slice_t expected [$];
  int     beat;
  bit     slice_wrong;
  int     reported;

  string  first_error;
  longint first_error_cycle = -1;

  function automatic void fail(input string text);
    if (first_error_cycle < 0) begin
      first_error       = text;
      first_error_cycle = cycle;
    end
    errors++;
    if (reported < 30) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    reported++;
  endfunction

  // Source -1 is a mid-grey slice, otherwise input source and its slice
  // index. With either set, the slice may also be mid-grey.
  task automatic expect_slice(input bit first, input int frame, input int row, input int column,
                              input int source, input int index, input bit either = 1'b0);
    expected.push_back('{first: first, frame: frame, row: row, column: column, source: source, index: index,
                         either: either});
  endtask

  function automatic logic [79:0] beat_data(input slice_t entry, input int n);
    if (entry.source < 0) begin
      return GREY;
    end
    return dec[(entry.source * MAX_SLICES + entry.index) * BEATS + n];
  endfunction

  function automatic string describe(input slice_t entry);
    if (entry.source < 0) begin
      return "mid-grey";
    end
    return $sformatf("input %0d slice %0d", entry.source, entry.index);
  endfunction

  function automatic int pending();
    return expected.size();
  endfunction

  // The queued slices against the model's output file
  task automatic compare_file(input int output_index);
    logic [83:0] lines [0:MAX_SLICES*BEATS-1];
    int          count;
    int          differ;

    for (int n = 0; n < MAX_SLICES * BEATS; n++) begin
      lines[n] = '1;
    end
    $readmemh($sformatf("%s/vout%0d.hex", folder, output_index), lines);
    count = 0;
    while (count < MAX_SLICES * BEATS && lines[count][83:81] == 3'b000) begin
      count++;
    end
    differ = 0;
    if (count != expected.size() * BEATS) begin
      fail($sformatf("vout%0d.hex holds %0d beats, the bench expects %0d", output_index, count,
                     expected.size() * BEATS));
    end
    for (int s = 0; s < expected.size() && (s + 1) * BEATS <= count; s++) begin
      for (int n = 0; n < BEATS; n++) begin
        if (lines[s * BEATS + n] !== {3'b000, expected[s].first && n == 0, beat_data(expected[s], n)}) begin
          differ++;
        end
      end
    end
    if (differ != 0) begin
      fail($sformatf("bench composition differs from vout%0d.hex in %0d beats", output_index, differ));
    end
  endtask

  // ==========================================================================
  // Ready pattern
  // ==========================================================================

  int run_left;
  bit run_high;

  function automatic bit next_ready();
    if (ready_mode == 0) begin
      return 1'b1;
    end
    if (ready_mode == 1) begin
      return $urandom_range(1) == 1;
    end
    if (ready_mode == 3) begin
      return 1'b0;
    end
    if (run_left == 0) begin
      run_high = !run_high;
      if (run_high) begin
        run_left = $urandom_range(40, 1);
      end else if ($urandom_range(19) == 0) begin
        run_left = $urandom_range(600, 200);
      end else begin
        run_left = $urandom_range(12, 1);
      end
    end
    run_left--;
    return run_high;
  endfunction

  // ==========================================================================
  // Beat checks
  // ==========================================================================

  longint beats;
  longint slices_done;
  int     rows_done;
  longint bubbles;
  longint unexpected;
  int     longest_interval;
  longint slice_start;
  string  slice_name;
  longint row_start [MAX_ROWS];
  int     either_grey;
  longint either_grey_at;
  bit     either_shown;
  bit           waiting;
  logic [79:0]  held_data;
  logic         held_sof;

  task automatic reset_counts();
    expected.delete();
    beat             = 0;
    slice_wrong      = 1'b0;
    beats            = 0;
    slices_done      = 0;
    rows_done        = 0;
    bubbles          = 0;
    unexpected       = 0;
    longest_interval = 0;
    slice_start      = -1;
    waiting          = 1'b0;
    either_grey      = 0;
    either_grey_at   = -1;
    either_shown     = 1'b0;
    for (int r = 0; r < MAX_ROWS; r++) begin
      row_start[r] = -1;
    end
  endtask

  initial begin
    errors     = 0;
    reported   = 0;
    vout_ready = 1'b0;
    run_left   = 0;
    run_high   = 1'b0;
    reset_counts();
  end

  task automatic take();
    slice_t      entry;
    logic [79:0] data;
    longint      interval;

    beats++;
    if (expected.size() == 0) begin
      unexpected++;
      if (unexpected == 1) begin
        fail($sformatf("beat %h (sof %b) with no beat expected", vout_data, vout_sof));
      end
      return;
    end
    entry = expected[0];

    // Either slice, judged by its first beat. Once one has shown its input,
    // the later ones must show theirs.
    if (beat == 0 && entry.either) begin
      if (vout_data === GREY && beat_data(entry, 0) !== GREY) begin
        if (either_shown) begin
          fail($sformatf("frame %0d row %0d slice %0d: mid-grey in place of %s after a slice that showed its input",
                         entry.frame, entry.row, entry.column, describe(entry)));
        end
        entry.source   = -1;
        either_grey++;
        either_grey_at = cycle;
      end else begin
        either_shown = 1'b1;
      end
      entry.either = 1'b0;
      expected[0]  = entry;
    end
    data = beat_data(entry, beat);

    // Slice start and the interval to the slice before it in the row
    if (beat == 0) begin
      if (entry.column == 0 && rows_done < MAX_ROWS) begin
        row_start[rows_done] = cycle;
      end
      if (entry.column > 0 && slice_start >= 0) begin
        interval = cycle - slice_start;
        if (int'(interval) > longest_interval) begin
          longest_interval = int'(interval);
        end
        if (timed && interval != slice_cycles) begin
          fail($sformatf("frame %0d row %0d slice %0d started %0d cycles after slice %0d (%s), not %0d",
                         entry.frame, entry.row, entry.column, interval, entry.column - 1, slice_name,
                         slice_cycles));
        end
      end
      slice_start = cycle;
      slice_name  = describe(entry);
    end

    // One line for the first wrong beat of a slice, a count for the rest
    if (vout_data !== data || vout_sof !== (entry.first && beat == 0)) begin
      if (!slice_wrong) begin
        fail($sformatf("frame %0d row %0d slice %0d beat %0d: %h sof %b, expected %h sof %b (%s)",
                       entry.frame, entry.row, entry.column, beat, vout_data, vout_sof, data,
                       entry.first && beat == 0, describe(entry)));
      end else begin
        errors++;
      end
      slice_wrong = 1'b1;
    end

    beat++;
    if (beat == BEATS) begin
      beat        = 0;
      slice_wrong = 1'b0;
      void'(expected.pop_front());
      slices_done++;
      if (entry.column == width - 1) begin
        rows_done++;
      end
    end
  endtask

  // Ready and the decoder's outputs are both settled at the falling edge,
  // so a beat is taken at the next rising edge when both are 1.
  always @(negedge clk) begin
    bit ready;

    if (clear) begin
      vout_ready = 1'b0;
      reset_counts();
    end else begin
      ready      = next_ready() && !(hold_empty && expected.size() == 0);
      vout_ready = ready;

      if (waiting && (vout_valid !== 1'b1 || vout_data !== held_data || vout_sof !== held_sof)) begin
        fail("vout_valid, vout_data or vout_sof changed before the beat was taken");
      end
      if (vout_valid === 1'b1) begin
        if (ready) begin
          take();
        end
        waiting   = !ready;
        held_data = vout_data;
        held_sof  = vout_sof;
      end else begin
        waiting = 1'b0;
        // Below eight lanes a slice leaves in bursts of eight beats, so gaps
        // inside a slice are allowed there and only its interval is judged.
        if (ready && beat > 0 && expected.size() > 0 && slice_cycles == BEATS) begin
          bubbles++;
          if (!slice_wrong) begin
            fail($sformatf("frame %0d row %0d slice %0d: no beat %0d while vout_ready was high",
                           expected[0].frame, expected[0].row, expected[0].column, beat));
          end else begin
            errors++;
          end
          slice_wrong = 1'b1;
        end
      end
    end
  end

endmodule
