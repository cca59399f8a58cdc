// ============================================================================
// decoder_egress.sv : output slices, grey fill and vout handshake
// ============================================================================

module decoder_egress #(
  parameter int SLICE_CYCLES = 192
) (
  input  logic        clk,
  input  logic        rst_n,

  // Slice order
  input  logic        order_valid,
  input  logic        order_fetch,
  input  logic [1:0]  order_slot,
  input  logic        order_sof,
  output logic        order_pop,
  input  logic [3:0]  slot_ready,
  input  logic [3:0]  slot_grey,
  output logic        done,
  output logic [1:0]  done_slot,
  output logic        slice_sent,

  // Decoded beats, one per advance while beat_valid
  input  logic        beat_valid,
  input  logic [79:0] beat,
  output logic        advance,

  // Output pins
  output logic [79:0] vout_data,
  output logic        vout_valid,
  output logic        vout_sof,
  input  logic        vout_ready
);

  localparam logic [79:0] GREY_BEAT = {8{10'd512}};

  localparam int SPACING_BITS = $clog2(SLICE_CYCLES + 1);

  // ==========================================================================
  // Current slice
  // ==========================================================================

  logic       active_q;
  logic       grey_q;
  logic       fetch_q;
  logic [1:0] slot_q;
  logic       sof_q;
  logic [7:0] count_q;

  logic       head_ok;
  logic       head_grey;
  logic       skid_valid_q;
  logic       available;
  logic       fire;
  logic       last_beat;
  logic       load;
  logic       spaced;

  assign head_ok   = order_valid & (!order_fetch | slot_ready[order_slot] | slot_grey[order_slot]);
  assign head_grey = !order_fetch | slot_grey[order_slot];
  assign available = active_q & (grey_q | (queued_q != 2'd0));
  assign fire      = available & !skid_valid_q & (spaced | (count_q != 8'd0));
  assign last_beat = fire & (count_q == 8'd191);
  assign load      = head_ok & (!active_q | last_beat);
  assign order_pop = load;
  assign done      = last_beat & fetch_q;
  assign done_slot = slot_q;

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  // The transform pipeline advances on a registered enable, so the queue
  // keeps one free entry for the beat that may arrive after it fills.
  logic [1:0][79:0] queue_q;
  logic             write_q;
  logic             read_q;
  logic [1:0]       queued_q;
  logic             push;
  logic             pop;
  logic [1:0]       queued_next;

  assign push        = advance & beat_valid;
  assign pop         = fire & !grey_q;
  assign queued_next = queued_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[write_q] <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q  <= 1'b0;
      read_q   <= 1'b0;
      queued_q <= 2'd0;
      advance  <= 1'b0;
    end else begin
      write_q  <= write_q ^ push;
      read_q   <= read_q ^ pop;
      queued_q <= queued_next;
      advance  <= queued_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (load) begin
      active_q <= 1'b1;
    end else if (last_beat) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      grey_q  <= head_grey;
      fetch_q <= order_fetch;
      slot_q  <= order_slot;
      sof_q   <= order_sof;
      count_q <= 8'd0;
    end else if (fire) begin
      sof_q   <= 1'b0;
      count_q <= count_q + 8'd1;
    end
  end

  // ==========================================================================
  // Slice pace
  // ==========================================================================

  // The first beat of a slice is held until SLICE_CYCLES after the first beat
  // of the slice before. Below 8 lanes a decoded slice comes in bursts of one
  // block and a mid-grey slice in 192 cycles, and the hold keeps every slice
  // of a row at the same pace.
  logic [SPACING_BITS-1:0] since_q;

  assign spaced = since_q == SPACING_BITS'(SLICE_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_q <= SPACING_BITS'(SLICE_CYCLES);
    end else if (fire && count_q == 8'd0) begin
      since_q <= SPACING_BITS'(1);
    end else if (!spaced) begin
      since_q <= since_q + SPACING_BITS'(1);
    end
  end

  // ==========================================================================
  // Output and skid registers
  // ==========================================================================

  // vout_ready comes straight from the pin and drives only the load enables
  // of these two registers and the slice sent flag. Everything else sees
  // registered state.
  logic [81:0] source;
  logic [81:0] skid_q;
  logic        output_load;
  logic        vout_last;

  assign source      = {count_q == 8'd191, sof_q, grey_q ? GREY_BEAT : queue_q[read_q]};
  assign output_load = !vout_valid | vout_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vout_valid   <= 1'b0;
      vout_sof     <= 1'b0;
      vout_last    <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (output_load) begin
      vout_valid   <= skid_valid_q | fire;
      vout_sof     <= skid_valid_q ? skid_q[80] : fire & source[80];
      vout_last    <= skid_valid_q ? skid_q[81] : fire & source[81];
      skid_valid_q <= 1'b0;
    end else if (fire) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      vout_data <= skid_valid_q ? skid_q[79:0] : source[79:0];
    end else if (fire) begin
      skid_q <= source;
    end
  end

  // Last beat of a slice taken at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_sent <= 1'b0;
    end else begin
      slice_sent <= vout_valid & vout_ready & vout_last;
    end
  end

endmodule
