// ============================================================================
// xbar_request.sv : request register and FIFO of one decoder
// ============================================================================

module xbar_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_req_valid,
  input  logic        rd_req_desc,
  input  logic [1:0]  rd_req_bank,
  input  logic [10:0] rd_req_addr,
  output logic        rd_req_credit,
  input  logic        granted,
  output logic [3:0]  present,
  output logic        head_desc,
  output logic [10:0] head_addr
);

  // The head register is the first of the eight entries
  localparam int ENTRY_BITS = 14;
  localparam int DEPTH      = 7;

  logic [ENTRY_BITS-1:0] incoming;
  logic [3:0]            head_banks;
  logic                  head_valid;
  logic                  presenting;
  logic                  waiting;
  logic [ENTRY_BITS-1:0] storage [DEPTH];
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [2:0]            count;
  logic                  pop;
  logic                  head_free;
  logic                  take_stored;
  logic                  take_incoming;
  logic                  push;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    advance = (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign incoming = {rd_req_desc, rd_req_bank, rd_req_addr};

  // A head is presented for one cycle, then the next cycle waits for the
  // registered grant. A refused head is presented again. The bank is kept
  // decoded, so each arbiter sees its own request line.
  assign presenting = head_valid & ~waiting;
  assign present    = {4{presenting}} & head_banks;
  assign pop        = waiting & granted;

  // Entry moves
  assign head_free     = ~head_valid | pop;
  assign take_stored   = head_free & (count != 3'd0);
  assign take_incoming = head_free & (count == 3'd0) & rd_req_valid;
  assign push          = rd_req_valid & ~take_incoming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      waiting       <= 1'b0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 3'd0;
      rd_req_credit <= 1'b0;
    end else begin
      head_valid    <= take_stored | take_incoming | (head_valid & ~pop);
      waiting       <= presenting;
      count         <= count + {2'd0, push} - {2'd0, take_stored};
      rd_req_credit <= pop;
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (take_stored) begin
        read_pointer <= advance(read_pointer);
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (take_stored) begin
      head_desc  <= storage[read_pointer][13];
      head_banks <= 4'd1 << storage[read_pointer][12:11];
      head_addr  <= storage[read_pointer][10:0];
    end else if (take_incoming) begin
      head_desc  <= rd_req_desc;
      head_banks <= 4'd1 << rd_req_bank;
      head_addr  <= rd_req_addr;
    end
    if (push) begin
      storage[write_pointer] <= incoming;
    end
  end

endmodule
