// ============================================================================
// encoder_coef_store.sv : two-slice coefficient buffer in four SRAMs
// ============================================================================

module encoder_coef_store
  import splicer_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic                        column_valid,
  input  logic [7:0][COEF_BITS-1:0]   column_data,
  input  logic                        column_first,
  input  logic                        column_last,

  input  logic                        read_start,
  output logic                        read_busy,
  output logic                        out_valid,
  output logic [7:0][COEF_BITS-1:0]   out_data,
  output logic                        out_first,
  output logic                        out_last,
  output logic                        out_dc
);

  localparam int WORDS = BEATS_PER_SLICE / 2;

  // Writes go in even cycles and reads in odd cycles, so the port of each
  // SRAM is never asked twice in one cycle.
  logic phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // ==========================================================================
  // Write side: two columns per word
  // ==========================================================================

  logic [7:0]               write_count;
  logic [7:0]               write_index;
  logic                     write_half;
  logic [8*COEF_BITS-1:0]   low_column;
  logic [WORD_BITS-1:0]     write_word;
  logic [7:0]               write_address;
  logic                     write_pending;
  logic                     write_now;
  logic                     word_done;

  assign write_index = column_first ? 8'd0 : write_count;
  assign word_done   = column_valid & write_index[0];
  assign write_now   = write_pending & ~phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_count   <= 8'd0;
      write_half    <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      if (column_valid) begin
        write_count <= write_index + 8'd1;
        if (column_last) begin
          write_half <= ~write_half;
        end
      end
      if (word_done) begin
        write_pending <= 1'b1;
      end else if (write_now) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid && !write_index[0]) begin
      low_column <= column_data;
    end
    if (word_done) begin
      write_word    <= {column_data, low_column};
      write_address <= {write_half, write_index[7:1]};
    end
  end

  // ==========================================================================
  // Read side: one word every second cycle, one column per cycle out
  // ==========================================================================

  logic       reading;
  logic       read_half;
  logic [6:0] read_index;
  logic       read_now;
  logic [7:0] read_address;

  assign read_now     = reading & phase;
  assign read_busy    = reading;
  assign read_address = {read_half, read_index};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading    <= 1'b0;
      read_half  <= 1'b0;
      read_index <= 7'd0;
    end else begin
      if (read_start) begin
        reading    <= 1'b1;
        read_index <= 7'd0;
      end else if (read_now) begin
        read_index <= read_index + 7'd1;
        if (read_index == 7'(WORDS - 1)) begin
          reading   <= 1'b0;
          read_half <= ~read_half;
        end
      end
    end
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  logic [3:0][WORD_BITS-1:0] read_data;

  for (genvar m = 0; m < 4; m++) begin : g_sram
    logic       enable;
    logic [5:0] address;

    assign enable  = (write_now & (write_address[7:6] == 2'(m)))
                   | (read_now & (read_address[7:6] == 2'(m)));
    assign address = write_now ? write_address[5:0] : read_address[5:0];

    sram_64x256 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write_now),
      .address    (address),
      .write_data (write_word),
      .read_data  (read_data[m])
    );
  end

  // Read data is taken into a register before any other logic
  logic       issued;
  logic [1:0] issued_macro;
  logic       issued_first;
  logic       issued_last;
  logic       issued_dc;
  logic       word_valid;
  logic [WORD_BITS-1:0] word_q;
  logic       word_first;
  logic       word_last;
  logic       word_dc;
  logic       high_half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued     <= 1'b0;
      word_valid <= 1'b0;
      high_half  <= 1'b0;
    end else begin
      issued     <= read_now;
      word_valid <= issued;
      high_half  <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_macro <= read_address[7:6];
    issued_first <= read_index == 7'd0;
    issued_last  <= read_index == 7'(WORDS - 1);
    issued_dc    <= read_index[1:0] == 2'd0;
    if (issued) begin
      word_q     <= read_data[issued_macro];
      word_first <= issued_first;
      word_last  <= issued_last;
      word_dc    <= issued_dc;
    end
  end

  assign out_valid = word_valid | high_half;
  assign out_data  = high_half ? word_q[WORD_BITS-1:8*COEF_BITS] : word_q[8*COEF_BITS-1:0];
  assign out_first = word_valid & word_first;
  assign out_last  = high_half & word_last;
  assign out_dc    = word_valid & word_dc;

endmodule
