// ============================================================================
// encoder_dct.sv : row DCT, transpose and column DCT
// ============================================================================

module encoder_dct
  import splicer_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic                        beat_valid,
  input  logic [BEAT_BITS-1:0]        beat_data,
  input  logic                        beat_first,
  input  logic                        beat_last,
  input  logic [1:0]                  beat_stream,

  output logic                        column_valid,
  output logic [7:0][COEF_BITS-1:0]   column_data,
  output logic                        column_first,
  output logic                        column_last,
  output logic [1:0]                  column_stream
);

  localparam int ROW_BITS_OUT = 12;

  // ==========================================================================
  // Row transform
  // ==========================================================================

  logic [7:0][10:0]           row_in;
  logic [7:0][ROW_BITS_OUT-1:0] row_out;

  for (genvar n = 0; n < 8; n++) begin : g_level_shift
    assign row_in[n] = {1'b0, beat_data[SAMPLE_BITS*n +: SAMPLE_BITS]} - 11'(GREY);
  end

  encoder_dct_stage #(
    .IN_BITS  (11),
    .OUT_BITS (ROW_BITS_OUT)
  ) u_row (
    .clk   (clk),
    .x_in  (row_in),
    .y_out (row_out)
  );

  // Side band follows the four stages
  logic [3:0]      row_valid;
  logic [3:0]      row_first;
  logic [3:0]      row_last;
  logic [3:0][1:0] row_stream;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= 4'd0;
    end else begin
      row_valid <= {row_valid[2:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    row_first  <= {row_first[2:0], beat_first};
    row_last   <= {row_last[2:0], beat_last};
    row_stream <= {row_stream[2:0], beat_stream};
  end

  // ==========================================================================
  // Transpose, two banks
  // ==========================================================================

  logic [ROW_BITS_OUT-1:0] bank [2][8][8];
  logic [1:0]              bank_full;
  logic [1:0]              bank_first;
  logic [1:0]              bank_last;
  logic [1:0][1:0]         bank_stream;
  logic                    write_bank;
  logic [2:0]              write_row;
  logic                    block_first;
  logic                    read_bank;
  logic                    reading;
  logic [2:0]              read_column;

  logic [2:0] row_index;

  assign row_index = row_first[3] ? 3'd0 : write_row;

  always_ff @(posedge clk) begin
    if (row_valid[3]) begin
      for (int k = 0; k < 8; k++) begin
        bank[write_bank][row_index][k] <= row_out[k];
      end
    end
  end

  // A full bank is read from the cycle it is found full, one column per cycle
  logic       read_active;
  logic [2:0] column_index;

  assign read_active  = reading | bank_full[read_bank];
  assign column_index = reading ? read_column : 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_full   <= 2'd0;
      write_bank  <= 1'b0;
      write_row   <= 3'd0;
      read_bank   <= 1'b0;
      reading     <= 1'b0;
      read_column <= 3'd0;
    end else begin
      if (row_valid[3]) begin
        write_row <= row_index + 3'd1;
        if (row_index == 3'd7) begin
          bank_full[write_bank] <= 1'b1;
          write_bank            <= ~write_bank;
        end
      end
      if (read_active) begin
        if (column_index == 3'd7) begin
          reading              <= 1'b0;
          bank_full[read_bank] <= 1'b0;
          read_bank            <= ~read_bank;
        end else begin
          reading     <= 1'b1;
          read_column <= column_index + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid[3] && row_index == 3'd0) begin
      block_first <= row_first[3];
    end
    if (row_valid[3] && row_index == 3'd7) begin
      bank_first[write_bank]  <= block_first;
      bank_last[write_bank]   <= row_last[3];
      bank_stream[write_bank] <= row_stream[3];
    end
  end

  // Column register feeding the column transform
  logic [7:0][ROW_BITS_OUT-1:0] column_in;
  logic                         column_in_valid;
  logic                         column_in_first;
  logic                         column_in_last;
  logic [1:0]                   column_in_stream;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_in_valid <= 1'b0;
    end else begin
      column_in_valid <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      column_in[r] <= bank[read_bank][r][column_index];
    end
    column_in_first  <= bank_first[read_bank] & (column_index == 3'd0);
    column_in_last   <= bank_last[read_bank] & (column_index == 3'd7);
    column_in_stream <= bank_stream[read_bank];
  end

  // ==========================================================================
  // Column transform
  // ==========================================================================

  // Coefficients fit 14 bits and are carried as 16
  localparam int COLUMN_BITS_OUT = 14;

  logic [7:0][COLUMN_BITS_OUT-1:0] column_out;

  encoder_dct_stage #(
    .IN_BITS  (ROW_BITS_OUT),
    .OUT_BITS (COLUMN_BITS_OUT)
  ) u_column (
    .clk   (clk),
    .x_in  (column_in),
    .y_out (column_out)
  );

  for (genvar v = 0; v < 8; v++) begin : g_extend
    assign column_data[v] = {{(COEF_BITS-COLUMN_BITS_OUT){column_out[v][COLUMN_BITS_OUT-1]}}, column_out[v]};
  end

  logic [3:0]      column_valid_d;
  logic [3:0]      column_first_d;
  logic [3:0]      column_last_d;
  logic [3:0][1:0] column_stream_d;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_valid_d <= 4'd0;
    end else begin
      column_valid_d <= {column_valid_d[2:0], column_in_valid};
    end
  end

  always_ff @(posedge clk) begin
    column_first_d  <= {column_first_d[2:0], column_in_first};
    column_last_d   <= {column_last_d[2:0], column_in_last};
    column_stream_d <= {column_stream_d[2:0], column_in_stream};
  end

  assign column_valid  = column_valid_d[3];
  assign column_first  = column_first_d[3];
  assign column_last   = column_last_d[3];
  assign column_stream = column_stream_d[3];

endmodule
