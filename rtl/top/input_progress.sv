// ============================================================================
// input_progress.sv : completed rows and lost flags of the inputs
// ============================================================================

module input_progress (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            wr_row_done,
  input  logic [1:0]      wr_row_input,
  input  logic [8:0]      wr_row_index,
  input  logic [7:0]      wr_row_tag,
  input  logic            wr_row_last,
  input  logic [23:0]     lost_time,
  input  logic [23:0]     vblank_time,
  output logic [3:0][8:0] in_index,
  output logic [3:0][7:0] in_tag,
  output logic [3:0]      in_done,
  output logic [3:0]      in_lost
);

  // The row event is held back for the five edges of the write pipeline, so
  // the progress never runs ahead of the descriptor in the bank.
  localparam int DELAY = 5;

  logic [DELAY-1:0] event_valid;
  logic [1:0]       event_input [DELAY];
  logic [8:0]       event_index [DELAY];
  logic [7:0]       event_tag   [DELAY];
  logic             event_last  [DELAY];
  logic [24:0]      row_limit;
  logic [24:0]      frame_limit;
  logic [3:0]       update;
  logic [3:0]       after_frame;
  logic [24:0]      limit [4];
  logic [25:0]      elapsed [4];
  logic [3:0]       high_above;
  logic [3:0]       high_equal;
  logic [3:0]       low_reached;
  logic [3:0]       recent;
  logic [3:0]       expired;

  // Event delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= {event_valid[DELAY-2:0], wr_row_done};
    end
  end

  always_ff @(posedge clk) begin
    event_input[0] <= wr_row_input;
    event_index[0] <= wr_row_index;
    event_tag[0]   <= wr_row_tag;
    event_last[0]  <= wr_row_last;
    for (int k = 1; k < DELAY; k++) begin
      event_input[k] <= event_input[k-1];
      event_index[k] <= event_index[k-1];
      event_tag[k]   <= event_tag[k-1];
      event_last[k]  <= event_last[k-1];
    end
  end

  // Lost limits
  always_ff @(posedge clk) begin
    row_limit   <= {1'b0, lost_time};
    frame_limit <= {1'b0, lost_time} + {1'b0, vblank_time};
    for (int i = 0; i < 4; i++) begin
      limit[i] <= after_frame[i] ? frame_limit : row_limit;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      update[i]  = event_valid[DELAY-1] & (event_input[DELAY-1] == 2'(i));
      expired[i] = high_above[i] | (high_equal[i] & low_reached[i]);
    end
  end

  // Idle compare in two stages. The count starts at 1, one ahead of the
  // cycles without a row, to make up for the compare register, and a row
  // event masks the two compares still in flight. The count stops at its top
  // bit, which lies above the largest limit.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      high_above[i]  <= elapsed[i][25:12] > {1'b0, limit[i][24:12]};
      high_equal[i]  <= elapsed[i][25:12] == {1'b0, limit[i][24:12]};
      low_reached[i] <= elapsed[i][11:0] >= limit[i][11:0];
    end
  end

  // Progress per input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        in_index[i] <= 9'd0;
        in_tag[i]   <= 8'd0;
        elapsed[i]  <= 26'd1;
      end
      in_done     <= 4'd0;
      in_lost     <= 4'd0;
      after_frame <= 4'd0;
      recent      <= 4'd0;
    end else begin
      recent <= update;
      for (int i = 0; i < 4; i++) begin
        if (update[i]) begin
          in_index[i]    <= event_index[DELAY-1];
          in_tag[i]      <= event_tag[DELAY-1];
          in_done[i]     <= 1'b1;
          after_frame[i] <= event_last[DELAY-1];
          elapsed[i]     <= 26'd1;
        end else if (!elapsed[i][25]) begin
          elapsed[i] <= elapsed[i] + 26'd1;
        end
        in_lost[i] <= expired[i] & ~update[i] & ~recent[i];
      end
    end
  end

endmodule
