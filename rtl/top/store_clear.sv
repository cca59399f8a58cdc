// ============================================================================
// store_clear.sv : descriptor clear sequencer after core reset
// ============================================================================

module store_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_valid,
  output logic [6:0] clear_address,
  output logic       store_ready,
  output logic       status_ready
);

  // Five cycles after the last clear leaves this block it has been written
  // into the macros.
  localparam logic [7:0] LAST_COUNT = 8'd132;

  logic [7:0] count;

  assign clear_valid   = ~count[7];
  assign clear_address = count[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= 8'd0;
      store_ready <= 1'b0;
    end else begin
      if (!store_ready) begin
        count <= count + 8'd1;
      end
      if (count == LAST_COUNT) begin
        store_ready <= 1'b1;
      end
    end
  end

  // A second copy feeds the status register in the north, away from the
  // arbiters and links that read the first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ready <= 1'b0;
    end else begin
      status_ready <= store_ready;
    end
  end

endmodule
