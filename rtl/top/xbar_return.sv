// ============================================================================
// xbar_return.sv : return register of one decoder
// ============================================================================

module xbar_return #(
  parameter logic [1:0] DECODER = 2'd0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        return_valid,
  input  logic [3:0][1:0]   return_decoder,
  input  logic [3:0][255:0] return_data,
  output logic              rd_ret_valid,
  output logic [255:0]      rd_ret_data
);

  logic [3:0]   hit;
  logic [255:0] selected;

  // At most one bank returns to a decoder in a cycle
  always_comb begin
    selected = 256'd0;
    for (int b = 0; b < 4; b++) begin
      hit[b]   = return_valid[b] & (return_decoder[b] == DECODER);
      selected = selected | ({256{hit[b]}} & return_data[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ret_valid <= 1'b0;
    end else begin
      rd_ret_valid <= |hit;
    end
  end

  always_ff @(posedge clk) begin
    rd_ret_data <= selected;
  end

endmodule
