// ============================================================================
// reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic release_enable,
  output logic rst_n_sync
);

  logic first;
  logic second;

  // Asynchronous assertion, synchronous release once enabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= release_enable;
      second <= first;
    end
  end

  // Scan bypass
  assign rst_n_sync = test_mode ? rst_n : second;

endmodule
