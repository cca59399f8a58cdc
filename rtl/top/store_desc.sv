// ============================================================================
// store_desc.sv : descriptor macros of one bank with channel registers
// ============================================================================

module store_desc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic         access_desc,
  input  logic [6:0]   access_addr,
  input  logic [127:0] write_data,
  input  logic [255:0] chain_in,
  output logic [255:0] chain_out
);

  logic         enable;
  logic         write;
  logic [6:0]   address;
  logic [127:0] macro_write_data;
  logic [127:0] macro_read;
  logic         read_pending;
  logic         hit;
  logic [127:0] read_data;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write  <= 1'b0;
    end else begin
      enable <= access_valid & access_desc;
      write  <= access_write;
    end
  end

  always_ff @(posedge clk) begin
    address          <= access_addr;
    macro_write_data <= write_data;
  end

  // Macros, low half in A
  sram_128x64 u_macro_a (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (macro_write_data[63:0]),
    .read_data  (macro_read[63:0])
  );

  sram_128x64 u_macro_b (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (macro_write_data[127:64]),
    .read_data  (macro_read[127:64])
  );

  // Read tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      hit          <= 1'b0;
    end else begin
      read_pending <= enable & ~write;
      hit          <= read_pending;
    end
  end

  // Read data register
  always_ff @(posedge clk) begin
    read_data <= macro_read;
  end

  // Last select of the chain, upper half of a descriptor word is zero
  assign chain_out = hit ? {128'd0, read_data} : chain_in;

endmodule
