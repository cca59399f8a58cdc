// ============================================================================
// store_pair.sv : mirrored payload macro pair with channel registers
// ============================================================================

module store_pair #(
  parameter logic [1:0] PAIR = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic         access_desc,
  input  logic [10:0]  access_addr,
  input  logic [255:0] write_data,
  input  logic [255:0] chain_in,
  output logic [255:0] chain_out
);

  logic         selected;
  logic         enable_a;
  logic         enable_b;
  logic         write;
  logic [7:0]   address;
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_a;
  logic [255:0] macro_read_b;
  logic         read_pending;
  logic         read_from_b;
  logic         hit;
  logic [255:0] read_data;

  assign selected = access_valid & ~access_desc & (access_addr[10:9] == PAIR);

  // Pair input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_a <= 1'b0;
      enable_b <= 1'b0;
      write    <= 1'b0;
    end else begin
      enable_a <= selected & ~access_addr[8];
      enable_b <= selected & access_addr[8];
      write    <= access_write;
    end
  end

  always_ff @(posedge clk) begin
    address          <= access_addr[7:0];
    macro_write_data <= write_data;
  end

  // Macros
  sram_256x256 u_macro_a (
    .clk        (clk),
    .enable     (enable_a),
    .write      (write),
    .address    (address),
    .write_data (macro_write_data),
    .read_data  (macro_read_a)
  );

  sram_256x256 u_macro_b (
    .clk        (clk),
    .enable     (enable_b),
    .write      (write),
    .address    (address),
    .write_data (macro_write_data),
    .read_data  (macro_read_b)
  );

  // Read tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_from_b  <= 1'b0;
      hit          <= 1'b0;
    end else begin
      read_pending <= (enable_a | enable_b) & ~write;
      read_from_b  <= enable_b;
      hit          <= read_pending;
    end
  end

  // Pair read data register
  always_ff @(posedge clk) begin
    read_data <= read_from_b ? macro_read_b : macro_read_a;
  end

  // Chain select toward the spine
  assign chain_out = hit ? read_data : chain_in;

endmodule
