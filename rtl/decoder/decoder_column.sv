// ============================================================================
// decoder_column.sv : lane step control and coefficient column assembly
// ============================================================================

module decoder_column #(
  parameter int LANES  = 8,
  parameter int ROUNDS = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        advance,

  // Staging slot table
  input  logic [3:0]                  slot_ready,
  input  logic [3:0]                  slot_grey,
  input  logic [3:0][4:0]             slot_scale,
  input  logic [2:0]                  alloc_pointer,
  output logic [2:0]                  generator_pointer,

  // Lane control
  input  logic [LANES-1:0][1:0]       lane_ready,
  input  logic [LANES-1:0][1:0]       lane_deep,
  output logic                        round,
  output logic                        phase,
  output logic                        step,
  output logic                        last_position,
  output logic [4:0]                  scale,

  // Dequantized values and the assembled column
  input  logic [LANES-1:0][15:0]      value,
  output logic                        column_valid,
  output logic [7:0][15:0]            column
);

  // ==========================================================================
  // Generator position
  // ==========================================================================

  logic [7:0] position_q;
  logic       phase_q;
  logic       round_q;
  logic [2:0] pointer_q;
  logic       slot_ok;
  logic       lanes_ok;
  logic       last_phase;
  logic       slice_done;
  logic       follow_q;

  assign generator_pointer = pointer_q;
  assign slot_ok    = (pointer_q != alloc_pointer) & slot_ready[pointer_q[1:0]];
  assign last_phase = (ROUNDS == 1) | phase_q;
  assign round      = round_q;
  assign phase      = phase_q;

  always_comb begin
    lanes_ok = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (!lane_ready[l][phase_q]) begin
        lanes_ok = 1'b0;
      end
      if (position_q == 8'd0 && !phase_q && !follow_q && lane_deep[l] != 2'b11) begin
        lanes_ok = 1'b0;
      end
    end
  end

  assign step          = advance & slot_ok & lanes_ok;
  assign last_position = position_q == 8'd191;
  assign slice_done    = step & last_position & last_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= 8'd0;
      phase_q    <= 1'b0;
      round_q    <= 1'b0;
      pointer_q  <= 3'd0;
      follow_q   <= 1'b0;
    end else begin
      if (advance) begin
        follow_q <= slice_done;
      end
      round_q <= (ROUNDS == 2) & !round_q;
      if (step) begin
        phase_q <= (ROUNDS == 2) & !phase_q;
        if (last_phase) begin
          position_q <= last_position ? 8'd0 : position_q + 8'd1;
        end
      end
      if (slice_done) begin
        pointer_q <= pointer_q + 3'd1;
      end else if (pointer_q != alloc_pointer && slot_grey[pointer_q[1:0]]) begin
        pointer_q <= pointer_q + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Valid and phase along the dequantizer
  // ==========================================================================

  logic [3:0] valid_q;
  logic [3:0] phase_pipe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= 4'd0;
      column_valid <= 1'b0;
    end else if (advance) begin
      valid_q      <= {valid_q[2:0], step};
      column_valid <= valid_q[3] & ((ROUNDS == 1) | phase_pipe_q[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      phase_pipe_q <= {phase_pipe_q[2:0], phase_q};
      if (step) begin
        scale <= slot_scale[pointer_q[1:0]];
      end
    end
  end

  // ==========================================================================
  // Column assembly
  // ==========================================================================

  logic [LANES-1:0][15:0] held_q;

  always_ff @(posedge clk) begin
    if (advance && valid_q[3]) begin
      if (!phase_pipe_q[3]) begin
        held_q <= value;
      end
      for (int v = 0; v < 8; v++) begin
        if (v < LANES) begin
          column[v] <= (ROUNDS == 1) ? value[v] : held_q[v];
        end else begin
          column[v] <= value[(v >= LANES) ? v - LANES : 0];
        end
      end
    end
  end

endmodule
