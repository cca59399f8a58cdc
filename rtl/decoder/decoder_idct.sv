// ============================================================================
// decoder_idct.sv : column pass, transpose and row pass
// ============================================================================

module decoder_idct (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,

  input  logic              column_valid,
  input  logic [7:0][15:0]  column,

  output logic              beat_valid,
  output logic [79:0]       beat
);

  logic             pass_valid;
  logic [7:0][15:0] pass_column;
  logic             row_valid;
  logic [7:0][15:0] row;
  logic [7:0][15:0] samples;

  decoder_idct_pass #(
    .ROW (1'b0)
  ) u_column_pass (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .in_valid  (column_valid),
    .in        (column),
    .out_valid (pass_valid),
    .out       (pass_column)
  );

  decoder_transpose u_transpose (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .in_valid  (pass_valid),
    .in        (pass_column),
    .out_valid (row_valid),
    .out       (row)
  );

  decoder_idct_pass #(
    .ROW (1'b1)
  ) u_row_pass (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .in_valid  (row_valid),
    .in        (row),
    .out_valid (beat_valid),
    .out       (samples)
  );

  for (genvar j = 0; j < 8; j++) begin : g_beat
    assign beat[10 * j +: 10] = samples[j][9:0];
  end

  logic unused_high;
  assign unused_high = ^{samples[0][15:10], samples[1][15:10], samples[2][15:10], samples[3][15:10],
                         samples[4][15:10], samples[5][15:10], samples[6][15:10], samples[7][15:10]};

endmodule
