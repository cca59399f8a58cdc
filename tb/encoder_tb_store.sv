// ============================================================================
// encoder_tb_store.sv : band store write side and write checks
// ============================================================================

module encoder_tb_store #(
  parameter int MAX_SLICES = 64,
  parameter int TAIL       = 2
) (
  input  logic         clk,
  input  bit           clear,
  input  logic         wr_valid,
  input  logic         wr_desc,
  input  logic [1:0]   wr_bank,
  input  logic [10:0]  wr_addr,
  input  logic [255:0] wr_data,
  input  logic         wr_row_done,
  input  logic [1:0]   wr_row_input,
  input  logic [8:0]   wr_row_index,
  input  logic [7:0]   wr_row_tag,
  input  logic         wr_row_last,
  input  bit  [3:0]    active,
  input  bit  [3:0]    tail,
  input  int           loose_from [4],
  input  int           inserted   [4],
  input  bit           sof_start [4][0:MAX_SLICES+TAIL-1],
  output bit           complete,
  output int           errors,
  output int           writes
);

  localparam int WORDS = 16;

  // ==========================================================================
  // Expected slots
  // ==========================================================================

  logic [255:0] slot_words [0:4*MAX_SLICES*WORDS-1];
  logic [127:0] descs      [0:4*MAX_SLICES-1];
  logic [7:0]   scales     [0:4*MAX_SLICES-1];
  int           width;
  int           height;
  int           slices;

  initial begin
    string root;
    string folder;
    logic [31:0] params [0:3];

    if (!$value$plusargs("cases=%s", root)) begin
      root = "tests/cases";
    end
    if (!$value$plusargs("set=%s", folder)) begin
      folder = "workload";
    end
    folder = {root, "/", folder};
    $readmemh($sformatf("%s/params.hex", folder), params);
    width  = int'(params[0]);
    height = int'(params[1]);
    slices = int'(params[3]);

    // Frame size other than the set's
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("height=%d", height));
    for (int i = 0; i < 4; i++) begin
      int handle;
      handle = $fopen($sformatf("%s/slot%0d.hex", folder, i), "r");
      if (handle != 0) begin
        $fclose(handle);
        $readmemh($sformatf("%s/slot%0d.hex", folder, i), slot_words, i * MAX_SLICES * WORDS);
        $readmemh($sformatf("%s/desc%0d.hex", folder, i), descs, i * MAX_SLICES);
        $readmemh($sformatf("%s/scale%0d.hex", folder, i), scales, i * MAX_SLICES);
      end
    end
  end

  // ==========================================================================
  // Slice positions
  // ==========================================================================

  // Each input walks its frame as the slices open, in order. A slice that
  // starts with sof is slice 0 of row 0, and an unfinished row hands its
  // tag on to that row. Rows completed on the way are expected as row done
  // events in the same order.
  int slice_x    [4][0:MAX_SLICES+TAIL-1];
  int slice_tag  [4][0:MAX_SLICES+TAIL-1];
  int walk_x     [4];
  int walk_y     [4];
  int walk_tag   [4];
  int row_first  [4];
  int rows       [4];
  int row_index  [4][0:MAX_SLICES+TAIL-1];
  int row_tag    [4][0:MAX_SLICES+TAIL-1];
  int row_start  [4][0:MAX_SLICES+TAIL-1];
  int row_end    [4][0:MAX_SLICES+TAIL-1];

  function automatic void walk(input int i, input int k);
    if (sof_start[i][k]) begin
      walk_x[i] = 0;
      walk_y[i] = 0;
    end
    if (walk_x[i] == 0) begin
      row_first[i] = k;
    end
    slice_x[i][k]   = walk_x[i];
    slice_tag[i][k] = walk_tag[i] & 8'hFF;
    if (walk_x[i] == width - 1) begin
      row_index[i][rows[i]] = walk_y[i];
      row_tag[i][rows[i]]   = walk_tag[i] & 8'hFF;
      row_start[i][rows[i]] = row_first[i];
      row_end[i][rows[i]]   = k;
      rows[i]++;
      walk_x[i]   = 0;
      walk_y[i]   = walk_y[i] == height - 1 ? 0 : walk_y[i] + 1;
      walk_tag[i] = walk_tag[i] + 1;
    end else begin
      walk_x[i]++;
    end
  endfunction

  // Descriptor of the set with the row tag of this run's walk
  function automatic logic [127:0] expected_descriptor(input int i, input int k);
    logic [127:0] value;
    value      = descs[i * MAX_SLICES + k];
    value[8:1] = 8'(slice_tag[i][k]);
    return value;
  endfunction

  function automatic int slot_of(input int i, input int k);
    return (i << 5) | ((slice_tag[i][k] & 1) << 4) | ((slice_x[i][k] >> 2) & 4'hF);
  endfunction

  // ==========================================================================
  // Store and slot state
  // ==========================================================================

  logic [255:0] payload [4][0:2047];
  logic [127:0] desc    [4][0:127];
  int           open_slice [4][0:127];
  int           next_word  [4][0:127];
  int           last_slice [4][0:127];
  int           started    [4];
  int           finished   [4];
  int           rows_done  [4];
  bit           written    [4][0:MAX_SLICES+TAIL-1];

  task automatic reset_state();
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 128; s++) begin
        open_slice[b][s] = -1;
        next_word[b][s]  = 0;
        last_slice[b][s] = -1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      started[i]   = 0;
      finished[i]  = 0;
      rows_done[i] = 0;
      walk_x[i]    = 0;
      walk_y[i]    = 0;
      walk_tag[i]  = 0;
      row_first[i] = 0;
      rows[i]      = 0;
      for (int k = 0; k < MAX_SLICES + TAIL; k++) begin
        written[i][k] = 1'b0;
      end
    end
  endtask

  function automatic int expected_slices(input int i);
    return active[i] ? slices + inserted[i] + (tail[i] ? TAIL : 0) : 0;
  endfunction

  // Slices that the set coded. From loose_from on the source sent slices
  // that the set did not code, which are checked for form only.
  function automatic bit coded(input int i, input int k);
    return k < slices && k < loose_from[i];
  endfunction

  initial begin
    complete = 1'b0;
    errors   = 0;
    writes   = 0;
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 2048; a++) begin
        payload[b][a] = '0;
      end
      for (int s = 0; s < 128; s++) begin
        desc[b][s] = '0;
      end
    end
    reset_state();
  end

  int reported;

  function automatic void fail(input string text);
    errors++;
    if (reported < 40) begin
      $display("ERROR %s", text);
    end
    reported++;
  endfunction

  initial begin
    reported = 0;
  end

  // ==========================================================================
  // Write checks
  // ==========================================================================

  function automatic void check_descriptor(input int bank, input int slot, input logic [127:0] value);
    int k;
    int i;
    logic [127:0] expected;

    i = slot >> 5;
    k = open_slice[bank][slot];

    // Closing write of an open slot
    if (k >= 0) begin
      if (next_word[bank][slot] != WORDS) begin
        fail($sformatf("bank %0d slot %0d: final descriptor after %0d words", bank, slot, next_word[bank][slot]));
      end
      if (coded(i, k)) begin
        expected = expected_descriptor(i, k);
        if (value !== expected) begin
          fail($sformatf("input %0d slice %0d: final descriptor %h, expected %h (scale %0d)",
                         i, k, value, expected, scales[i * MAX_SLICES + k]));
        end
      end else if (value[0] !== 1'b1 || value[127:1] !== desc[bank][slot][127:1]) begin
        fail($sformatf("input %0d slice %0d: final descriptor %h after %h", i, k, value, desc[bank][slot]));
      end
      open_slice[bank][slot] = -1;
      last_slice[bank][slot] = k;
      written[i][k]          = 1'b1;
      finished[i]++;
      return;
    end

    // Opening write of the next slice of the input
    k = started[i];
    if (!active[i] || k >= expected_slices(i)) begin
      fail($sformatf("bank %0d slot %0d: descriptor write %h with no slice expected of input %0d",
                     bank, slot, value, i));
      return;
    end
    walk(i, k);
    if (bank != slice_x[i][k] % 4 || slot != slot_of(i, k)) begin
      fail($sformatf("input %0d slice %0d: opened at bank %0d slot %0d, expected bank %0d slot %0d",
                     i, k, bank, slot, slice_x[i][k] % 4, slot_of(i, k)));
    end
    if (coded(i, k)) begin
      expected    = expected_descriptor(i, k);
      expected[0] = 1'b0;
      if (value !== expected) begin
        fail($sformatf("input %0d slice %0d: first descriptor %h, expected %h", i, k, value, expected));
      end
    end else if (value[0] !== 1'b0 || int'(value[8:1]) != slice_tag[i][k] || value[127:98] !== '0) begin
      fail($sformatf("input %0d slice %0d: first descriptor %h, expected tag %0d", i, k, value, slice_tag[i][k]));
    end
    started[i]++;
    open_slice[bank][slot] = k;
    next_word[bank][slot]  = 0;
  endfunction

  function automatic void check_word(input int bank, input int address, input logic [255:0] value);
    int slot;
    int word;
    int k;
    int i;

    slot = address >> 4;
    word = address & 15;
    i    = slot >> 5;
    k    = open_slice[bank][slot];
    if (k < 0) begin
      fail($sformatf("bank %0d word %0d: payload write to a slot that is not open", bank, address));
      return;
    end
    if (word != next_word[bank][slot]) begin
      fail($sformatf("input %0d slice %0d: word %0d written, expected word %0d", i, k, word, next_word[bank][slot]));
    end
    if (coded(i, k) && value !== slot_words[(i * MAX_SLICES + k) * WORDS + word]) begin
      fail($sformatf("input %0d slice %0d word %0d: %h, expected %h (scale %0d)",
                     i, k, word, value, slot_words[(i * MAX_SLICES + k) * WORDS + word], scales[i * MAX_SLICES + k]));
    end
    next_word[bank][slot] = word + 1;
  endfunction

  function automatic void check_row(input int i, input int index, input int tag, input bit last);
    int row;

    row = rows_done[i];
    if (!active[i] || row >= rows[i]) begin
      fail($sformatf("row done of input %0d (index %0d, tag %0d) with no row expected", i, index, tag));
      return;
    end
    if (index != row_index[i][row] || tag != row_tag[i][row] || last != (row_index[i][row] == height - 1)) begin
      fail($sformatf("input %0d row %0d: done with index %0d tag %0d last %0d, expected %0d %0d %0d",
                     i, row, index, tag, last, row_index[i][row], row_tag[i][row], row_index[i][row] == height - 1));
    end
    for (int k = row_start[i][row]; k <= row_end[i][row]; k++) begin
      if (!written[i][k]) begin
        fail($sformatf("input %0d row %0d: done before slice %0d was written", i, row, k));
      end
    end
    rows_done[i]++;
  endfunction

  always @(posedge clk) begin
    if (clear) begin
      reset_state();
    end else begin
      if (wr_valid === 1'b1) begin
        writes++;
        if (wr_desc) begin
          check_descriptor(int'(wr_bank), int'(wr_addr[6:0]), wr_data[127:0]);
          desc[wr_bank][wr_addr[6:0]] <= wr_data[127:0];
        end else begin
          check_word(int'(wr_bank), int'(wr_addr), wr_data);
          payload[wr_bank][wr_addr] <= wr_data;
        end
      end
      if (wr_row_done === 1'b1) begin
        check_row(int'(wr_row_input), int'(wr_row_index), int'(wr_row_tag), wr_row_last);
      end
    end
  end

  // ==========================================================================
  // Completion and final contents
  // ==========================================================================

  function automatic bit all_written();
    for (int i = 0; i < 4; i++) begin
      if (finished[i] != expected_slices(i) || started[i] != expected_slices(i)) begin
        return 1'b0;
      end
      if (active[i] && rows_done[i] != rows[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    complete <= all_written();
  end

  // Every slot holds what its last complete slice wrote
  function automatic void check_contents();
    int k;
    int i;

    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 128; s++) begin
        k = last_slice[b][s];
        i = s >> 5;
        if (k < 0 || !coded(i, k)) begin
          continue;
        end
        if (desc[b][s] !== expected_descriptor(i, k)) begin
          fail($sformatf("bank %0d slot %0d: holds descriptor %h, expected %h", b, s, desc[b][s], expected_descriptor(i, k)));
        end
        for (int w = 0; w < WORDS; w++) begin
          if (payload[b][s * WORDS + w] !== slot_words[(i * MAX_SLICES + k) * WORDS + w]) begin
            fail($sformatf("bank %0d slot %0d word %0d: holds %h", b, s, w, payload[b][s * WORDS + w]));
          end
        end
      end
    end
  endfunction

  function automatic string progress();
    string text;
    text = "";
    for (int i = 0; i < 4; i++) begin
      if (active[i]) begin
        text = {text, $sformatf(" input %0d: %0d of %0d slices, %0d rows;", i, finished[i],
                                expected_slices(i), rows_done[i])};
      end
    end
    return text;
  endfunction

endmodule
