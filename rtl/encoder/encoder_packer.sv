// ============================================================================
// encoder_packer.sv : substream words into the slot buffer SRAM
// ============================================================================

module encoder_packer
  import splicer_pkg::*;
#(
  parameter int CODE_BITS = 40
) (
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic [7:0][CODE_BITS-1:0]     code,
  input  logic [7:0][5:0]               code_length,
  input  logic [7:0]                    code_valid,
  input  logic [7:0]                    code_first,
  input  logic [7:0]                    code_last,
  input  logic [7:0]                    code_next_first,

  input  logic [7:0][4:0]               pad,
  input  logic [7:0][3:0]               word_base,
  input  logic [1:0]                    region,

  input  logic [1:0]                    read_region,
  output logic                          slice_ready,
  input  logic                          slice_taken,

  input  logic                          read_request,
  input  logic [5:0]                    read_address,
  output logic                          read_grant,
  output logic [WORD_BITS-1:0]          read_data,

  input  logic [2:0]                    tail_lane,
  output logic [WORD_BITS-1:0]          tail_word
);

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [7:0]                 full_valid;
  logic [7:0][WORD_BITS-1:0]  full_word;
  logic [7:0][5:0]            full_address;
  logic [7:0]                 full_grant;
  logic [7:0][WORD_BITS-1:0]  lane_tail;
  logic [7:0]                 tail_end;

  for (genvar s = 0; s < 8; s++) begin : g_lane
    encoder_pack_lane #(
      .CODE_BITS (CODE_BITS)
    ) u_lane (
      .clk          (clk),
      .reset_n      (reset_n),
      .code         (code[s]),
      .code_length  (code_length[s]),
      .valid        (code_valid[s]),
      .first        (code_first[s]),
      .last         (code_last[s]),
      .next_first   (code_next_first[s]),
      .pad          (pad[s]),
      .word_base    (word_base[s]),
      .region       (region),
      .full_valid   (full_valid[s]),
      .full_word    (full_word[s]),
      .full_address (full_address[s]),
      .full_grant   (full_grant[s]),
      .tail_word    (lane_tail[s]),
      .tail_end     (tail_end[s])
    );
  end

  assign tail_word = lane_tail[tail_lane];

  // ==========================================================================
  // Slot buffer port: full words first, round robin, then reads
  // ==========================================================================

  // A lane needs at least eight cycles to fill a word (codes carry at most
  // 26 bits a cycle), and round robin grants a waiting word within eight,
  // so one full-word register per lane never overflows.
  logic [2:0] last_grant;
  logic       any_full;
  logic [2:0] pick;

  always_comb begin
    any_full = 1'b0;
    pick     = last_grant;
    for (int step = 8; step >= 1; step--) begin
      if (full_valid[3'(last_grant + 3'(step))]) begin
        any_full = 1'b1;
        pick     = 3'(last_grant + 3'(step));
      end
    end
  end

  always_comb begin
    full_grant = 8'd0;
    if (any_full) begin
      full_grant[pick] = 1'b1;
    end
  end

  assign read_grant = read_request & ~any_full;

  logic                 memory_enable;
  logic                 memory_write;
  logic [5:0]           memory_address;
  logic [WORD_BITS-1:0] memory_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_grant    <= 3'd7;
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
    end else begin
      if (any_full) begin
        last_grant <= pick;
      end
      memory_enable <= any_full | read_request;
      memory_write  <= any_full;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= any_full ? full_address[pick] : read_address;
    memory_data    <= full_word[pick];
  end

  sram_64x256 u_slot_buffer (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Slice completion for the write port
  // ==========================================================================

  logic [7:0] tail_ready;
  logic       old_words;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_ready <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (tail_end[s]) begin
          tail_ready[s] <= 1'b1;
        end else if (slice_taken) begin
          tail_ready[s] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    old_words = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (full_valid[s] && full_address[s][5:4] == read_region) begin
        old_words = 1'b1;
      end
    end
  end

  assign slice_ready = (&tail_ready) & ~old_words;

endmodule
