// ============================================================================
// decoder_transpose.sv : block transpose between the two passes
// ============================================================================

module decoder_transpose (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,

  input  logic              in_valid,
  input  logic [7:0][15:0]  in,

  output logic              out_valid,
  output logic [7:0][15:0]  out
);

  // One 8x8 array holds both blocks. A block is written in the orientation
  // that its predecessor is read in, so column k of the new block replaces
  // line k of the old one in the same cycle as that line is read.

  logic [7:0][7:0][15:0] cell_q;
  logic [2:0]            column_q;
  logic                  write_turned_q;
  logic [2:0]            row_q;
  logic                  read_turned_q;
  logic                  full_q;

  logic                  write;
  logic                  read;

  assign write = advance & in_valid;
  assign read  = advance & full_q;

  // ==========================================================================
  // Array
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (write) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          if (!write_turned_q && 3'(j) == column_q) begin
            cell_q[i][j] <= in[i];
          end
          if (write_turned_q && 3'(i) == column_q) begin
            cell_q[i][j] <= in[j];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Row read
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int n = 0; n < 8; n++) begin
        out[n] <= read_turned_q ? cell_q[n][row_q] : cell_q[row_q][n];
      end
    end
  end

  // ==========================================================================
  // Block control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_q       <= 3'd0;
      write_turned_q <= 1'b0;
      row_q          <= 3'd0;
      read_turned_q  <= 1'b0;
      full_q         <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= full_q;
      end
      if (write) begin
        column_q <= column_q + 3'd1;
        if (column_q == 3'd7) begin
          write_turned_q <= !write_turned_q;
        end
      end
      if (read) begin
        row_q <= row_q + 3'd1;
        if (row_q == 3'd7) begin
          read_turned_q <= !read_turned_q;
        end
      end
      if (write && column_q == 3'd7) begin
        full_q <= 1'b1;
      end else if (read && row_q == 3'd7) begin
        full_q <= 1'b0;
      end
    end
  end

endmodule
