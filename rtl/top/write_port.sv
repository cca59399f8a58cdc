// ============================================================================
// write_port.sv : encoder write register and descriptor clear merge
// ============================================================================

module write_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  input  logic         wr_desc,
  input  logic [1:0]   wr_bank,
  input  logic [10:0]  wr_addr,
  input  logic [255:0] wr_data,
  input  logic         clear_valid,
  input  logic [6:0]   clear_address,
  output logic         write_valid,
  output logic         write_all,
  output logic         write_desc,
  output logic [1:0]   write_bank,
  output logic [10:0]  write_addr,
  output logic [255:0] write_data
);

  logic        taken_valid;
  logic        taken_all;
  logic        taken_desc;
  logic [1:0]  taken_bank;
  logic [10:0] taken_addr;

  // The encoder holds off until the clear has finished, so a clear write
  // never meets one of its writes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      taken_all   <= 1'b0;
      taken_desc  <= 1'b0;
    end else begin
      taken_valid <= wr_valid | clear_valid;
      taken_all   <= clear_valid;
      taken_desc  <= wr_desc | clear_valid;
    end
  end

  // Only the descriptor half of the data is cleared
  always_ff @(posedge clk) begin
    taken_bank          <= wr_bank;
    taken_addr          <= clear_valid ? {4'd0, clear_address} : wr_addr;
    write_data[127:0]   <= clear_valid ? 128'd0 : wr_data[127:0];
    write_data[255:128] <= wr_data[255:128];
  end

  // The access reaches the arbiters one cycle after the data leaves, because
  // the data crosses each bank row in two stages of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_all   <= 1'b0;
      write_desc  <= 1'b0;
    end else begin
      write_valid <= taken_valid;
      write_all   <= taken_all;
      write_desc  <= taken_desc;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= taken_bank;
    write_addr <= taken_addr;
  end

endmodule
