// ============================================================================
// xbar_arbiter.sv : bank arbiter and address register
// ============================================================================

module xbar_arbiter #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             store_ready,
  input  logic             write_valid,
  input  logic             write_all,
  input  logic             write_desc,
  input  logic [1:0]       write_bank,
  input  logic [10:0]      write_addr,
  input  logic [3:0]       present,
  input  logic [3:0]       head_desc,
  input  logic [3:0][10:0] head_addr,
  output logic [3:0]       grant,
  output logic             access_valid,
  output logic             access_write,
  output logic             access_desc,
  output logic [10:0]      access_addr,
  output logic [1:0]       access_decoder
);

  logic       write_here;
  logic [3:0] request;
  logic [1:0] pointer;
  logic       found;
  logic [1:0] chosen;
  logic       read_granted;

  assign write_here = write_valid & (write_all | (write_bank == BANK));

  // Reads wait for the descriptor clear
  assign request = {4{store_ready}} & present;

  // Round robin from the pointer
  always_comb begin
    found  = 1'b0;
    chosen = pointer;
    for (int i = 0; i < 4; i++) begin
      if (!found && request[pointer + 2'(i)]) begin
        found  = 1'b1;
        chosen = pointer + 2'(i);
      end
    end
  end

  // The write wins, every presented head is refused
  assign read_granted = found & ~write_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant          <= 4'd0;
      access_valid   <= 1'b0;
      access_write   <= 1'b0;
      access_desc    <= 1'b0;
      access_decoder <= 2'd0;
      pointer        <= 2'd0;
    end else begin
      grant          <= read_granted ? (4'd1 << chosen) : 4'd0;
      access_valid   <= write_here | found;
      access_write   <= write_here;
      access_desc    <= write_here ? write_desc : head_desc[chosen];
      access_decoder <= chosen;
      if (read_granted) begin
        pointer <= chosen + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    access_addr <= write_here ? write_addr : head_addr[chosen];
  end

endmodule
