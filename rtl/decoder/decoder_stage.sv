// ============================================================================
// decoder_stage.sv : staging memory of four slots and its reads
// ============================================================================

module decoder_stage (
  input  logic            clk,
  input  logic            rst_n,

  // Payload writes from the read returns
  input  logic            write_enable,
  input  logic [5:0]      write_address,
  input  logic [255:0]    write_data,

  // Half-word reads of the eight feeds
  input  logic [7:0]      request,
  input  logic [7:0][5:0] request_address,
  input  logic [7:0]      request_half,
  input  logic [7:0][1:0] request_entry,
  output logic [7:0]      grant,

  // Read data, two cycles after the grant
  output logic            return_valid,
  output logic [2:0]      return_feed,
  output logic [1:0]      return_entry,
  output logic [127:0]    return_data
);

  // ==========================================================================
  // Round-robin arbiter
  // ==========================================================================

  logic [2:0] last_q;
  logic       granted;
  logic [2:0] winner;

  always_comb begin
    granted = 1'b0;
    winner  = last_q;
    for (int i = 1; i <= 8; i++) begin
      if (!granted && request[3'(last_q + 3'(i))]) begin
        granted = 1'b1;
        winner  = 3'(last_q + 3'(i));
      end
    end
    if (write_enable) begin
      granted = 1'b0;
    end
  end

  always_comb begin
    grant = 8'b0;
    grant[winner] = granted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 3'd0;
    end else if (granted) begin
      last_q <= winner;
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [255:0] read_data;

  // Writes take the port because read returns cannot be held back
  sram_64x256 u_staging (
    .clk        (clk),
    .enable     (write_enable | granted),
    .write      (write_enable),
    .address    (write_enable ? write_address : request_address[winner]),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  logic       read_valid_q;
  logic [2:0] read_feed_q;
  logic [1:0] read_entry_q;
  logic       read_half_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_valid_q <= granted;
      return_valid <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_feed_q  <= winner;
    read_entry_q <= request_entry[winner];
    read_half_q  <= request_half[winner];
    return_feed  <= read_feed_q;
    return_entry <= read_entry_q;
    return_data  <= read_half_q ? read_data[255:128] : read_data[127:0];
  end

endmodule
