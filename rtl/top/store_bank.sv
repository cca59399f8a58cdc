// ============================================================================
// store_bank.sv : one band store bank, payload pairs and descriptors
// ============================================================================

module store_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic         access_desc,
  input  logic [10:0]  access_addr,
  input  logic [1:0]   access_decoder,
  input  logic [255:0] write_data,
  output logic         return_valid,
  output logic [1:0]   return_decoder,
  output logic [255:0] return_data
);

  logic [255:0] entry_write_data;
  logic [255:0] bank_write_data;
  logic [255:0] chain_pair0;
  logic [255:0] chain_pair1;
  logic [255:0] chain_pair2;
  logic [255:0] chain_pair3;
  logic [255:0] chain_desc;
  logic         read_stage3;
  logic         read_stage4;
  logic         read_stage5;
  logic [1:0]   decoder_stage3;
  logic [1:0]   decoder_stage4;
  logic [1:0]   decoder_stage5;

  // Write data arrives two cycles ahead of its access. It takes one register
  // where it enters the row and one midway along it, which lines it up with
  // the arbiter's address register and halves the wire to the farthest pair.
  always_ff @(posedge clk) begin
    entry_write_data <= write_data;
    bank_write_data  <= entry_write_data;
  end

  // ==========================================================================
  // Macro pairs and descriptors, chained toward the spine
  // ==========================================================================

  store_pair #(
    .PAIR (2'd0)
  ) u_pair0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_desc  (access_desc),
    .access_addr  (access_addr),
    .write_data   (bank_write_data),
    .chain_in     (256'd0),
    .chain_out    (chain_pair0)
  );

  store_pair #(
    .PAIR (2'd1)
  ) u_pair1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_desc  (access_desc),
    .access_addr  (access_addr),
    .write_data   (bank_write_data),
    .chain_in     (chain_pair0),
    .chain_out    (chain_pair1)
  );

  store_pair #(
    .PAIR (2'd2)
  ) u_pair2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_desc  (access_desc),
    .access_addr  (access_addr),
    .write_data   (bank_write_data),
    .chain_in     (chain_pair1),
    .chain_out    (chain_pair2)
  );

  store_pair #(
    .PAIR (2'd3)
  ) u_pair3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_desc  (access_desc),
    .access_addr  (access_addr),
    .write_data   (bank_write_data),
    .chain_in     (chain_pair2),
    .chain_out    (chain_pair3)
  );

  store_desc u_desc (
    .clk          (clk),
    .rst_n        (rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_desc  (access_desc),
    .access_addr  (access_addr[6:0]),
    .write_data   (bank_write_data[127:0]),
    .chain_in     (chain_pair3),
    .chain_out    (chain_desc)
  );

  // ==========================================================================
  // Return tags and bank read register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage3  <= 1'b0;
      read_stage4  <= 1'b0;
      read_stage5  <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_stage3  <= access_valid & ~access_write;
      read_stage4  <= read_stage3;
      read_stage5  <= read_stage4;
      return_valid <= read_stage5;
    end
  end

  always_ff @(posedge clk) begin
    decoder_stage3 <= access_decoder;
    decoder_stage4 <= decoder_stage3;
    decoder_stage5 <= decoder_stage4;
    return_decoder <= decoder_stage5;
    return_data    <= chain_desc;
  end

endmodule
