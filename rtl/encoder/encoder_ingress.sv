// ============================================================================
// encoder_ingress.sv : four inputs taken slice by slice in turn
// ============================================================================

module encoder_ingress
  import splicer_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       pin_reset_n,

  input  logic [3:0][BEAT_BITS-1:0]  vin_data,
  input  logic [3:0]                 vin_valid,
  input  logic [3:0]                 vin_sof,
  output logic [3:0]                 vin_ready,

  input  logic [WIDTH_BITS-1:0]      width,
  input  logic [ROW_BITS-1:0]        height,
  input  logic                       store_ready,

  input  logic                       choice_valid,
  input  logic [1:0]                 choice_stream,

  output logic                       beat_valid,
  output logic [BEAT_BITS-1:0]       beat_data,
  output logic                       beat_first,
  output logic                       beat_last,
  output logic [1:0]                 beat_stream,

  output logic                       meta_valid,
  output logic [1:0]                 meta_stream,
  output logic [X_BITS-1:0]          meta_x,
  output logic [ROW_BITS-1:0]        meta_y,
  output logic [TAG_BITS-1:0]        meta_tag,
  output logic                       meta_row_end,
  output logic                       meta_last_row,

  output logic [3:0]                 stalled
);

  localparam logic [BEAT_BITS-1:0] GREY_BEAT = {8{10'(GREY)}};
  localparam logic [7:0]           LAST_POS  = 8'(BEATS_PER_SLICE - 1);

  // ==========================================================================
  // Input ports
  // ==========================================================================

  logic [3:0]                grant;
  logic [3:0]                pop;
  logic [3:0]                head_valid;
  logic [3:0]                head_sof;
  logic [3:0][BEAT_BITS-1:0] head_data;
  logic [3:0]                offered;
  logic [3:0]                sof_offered;
  logic [3:0]                careful;
  logic [3:0]                abandon;
  logic [3:0]                slice_asked;
  logic [3:0]                slice_cut;

  for (genvar i = 0; i < 4; i++) begin : g_port
    encoder_input_port u_port (
      .clk             (clk),
      .reset_n         (reset_n),
      .pin_reset_n     (pin_reset_n),
      .vin_data        (vin_data[i]),
      .vin_valid       (vin_valid[i]),
      .vin_sof         (vin_sof[i]),
      .vin_ready       (vin_ready[i]),
      .store_ready     (store_ready),
      .grant           (grant[i]),
      .pop             (pop[i]),
      .careful         (careful[i]),
      .abandon         (abandon[i]),
      .head_valid      (head_valid[i]),
      .head_sof        (head_sof[i]),
      .head_data       (head_data[i]),
      .offered         (offered[i]),
      .sof_offered     (sof_offered[i]),
      .slice_asked     (slice_asked[i]),
      .slice_cut       (slice_cut[i])
    );
  end

  // ==========================================================================
  // Per-input state
  // ==========================================================================

  logic [3:0]               synced;
  logic [3:0][7:0]          discard;
  logic [3:0]               pending;
  logic [3:0][X_BITS-1:0]   position_x;
  logic [3:0][ROW_BITS-1:0] position_y;
  logic [3:0][TAG_BITS-1:0] row_tag;

  // ==========================================================================
  // Slice order: port owner and consumer queue
  // ==========================================================================

  logic       owner_valid;
  logic [1:0] owner;
  logic [1:0] last_pick;
  logic [3:0][1:0] waiting;
  logic [3:0]      reserved;
  logic [1:0] queue [4];
  logic [2:0] queue_count;

  logic [1:0] current;
  logic       active;

  assign current = queue[0];
  assign active  = queue_count != 3'd0;

  // Consumer registers
  logic [7:0] pos;
  logic       filling;
  logic       filled;
  logic [7:0] idle;
  logic       sof_seen;

  // Consumer decisions
  logic       emit;
  logic       emit_grey;
  logic       consume;
  logic       start_fill;
  logic       stall_event;
  logic       slice_done;

  always_comb begin
    emit        = 1'b0;
    emit_grey   = 1'b0;
    consume     = 1'b0;
    start_fill  = 1'b0;
    stall_event = 1'b0;
    if (active) begin
      if (filling) begin
        emit      = 1'b1;
        emit_grey = 1'b1;
      end else if (head_valid[current]) begin
        if (head_sof[current] && pos != 8'd0) begin
          start_fill = 1'b1;
          emit       = 1'b1;
          emit_grey  = 1'b1;
        end else begin
          consume = 1'b1;
          emit    = 1'b1;
        end
      end else if (idle == 8'd255) begin
        stall_event = 1'b1;
      end
    end
  end

  assign slice_done = emit & (pos == LAST_POS);

  // Pick the next input for the port
  logic       trigger;
  logic       cut;
  logic [3:0] eligible;
  logic       pick_valid;
  logic [1:0] pick;

  // The port passes on at the last ready of a slice, before that beat is
  // known to come. A source that holds it back leaves the next input with at
  // most two beats in its port buffer, since the consumer keeps to current.
  // After a stall the port passes on only once the grey fill has left, so
  // that the next input is not held back by a full port buffer.
  assign cut     = owner_valid & slice_cut[owner];
  assign trigger = ~owner_valid
                 | slice_asked[owner]
                 | cut
                 | (filling & slice_done & (current == owner));

  // A sof beat that cuts a slice opens a slice in its port that no grant
  // covers, and waiting counts these per input (two at most, since the two
  // sof beats then fill the port). While one is counted only such inputs
  // are granted, so a cut that reaches a reserved or filling port holds it
  // too.
  for (genvar i = 0; i < 4; i++) begin : g_eligible
    assign reserved[i] = waiting[i] != 2'd0;
    assign eligible[i] = synced[i] & (discard[i] == 8'd0) & ~pending[i]
                       & (head_valid[i] | offered[i]) & store_ready
                       & (~|reserved | reserved[i]);
  end

  always_comb begin
    pick_valid = 1'b0;
    pick       = last_pick;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_pick + 2'(step))]) begin
        pick_valid = 1'b1;
        pick       = 2'(last_pick + 2'(step));
      end
    end
  end

  logic pick_now;

  // No pick while a cut is not yet counted in waiting
  assign pick_now = trigger & ~|slice_cut & pick_valid & (queue_count != 3'd4);

  always_comb begin
    grant = 4'd0;
    if (pick_now) begin
      grant[pick] = 1'b1;
    end
  end

  // Beats dropped before sync or after a stall fill
  logic [3:0] drop_active;
  logic [3:0] drop_pop;

  // A sof beat still at the source ends the drop at once; one that came in
  // with the last beat taken ends it from the buffer.
  for (genvar i = 0; i < 4; i++) begin : g_drop
    assign careful[i]     = ~synced[i] | (discard[i] != 8'd0);
    assign drop_active[i] = head_valid[i] & careful[i];
    assign drop_pop[i]    = drop_active[i] & ~head_sof[i];
    assign abandon[i]     = careful[i] & ~head_valid[i] & sof_offered[i];
  end

  always_comb begin
    pop = drop_pop;
    if (consume) begin
      pop[current] = 1'b1;
    end
  end

  // ==========================================================================
  // Slice position and metadata
  // ==========================================================================

  logic [X_BITS-1:0]   slice_x;
  logic [ROW_BITS-1:0] slice_y;
  logic                row_end;
  logic                last_row;

  assign slice_x  = sof_seen ? '0 : position_x[current];
  assign slice_y  = sof_seen ? '0 : position_y[current];
  assign row_end  = ({1'b0, slice_x} + 7'd1) >= width;
  assign last_row = ({1'b0, slice_y} + 10'd1) >= {1'b0, height};

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owner_valid    <= 1'b0;
      owner          <= 2'd0;
      last_pick      <= 2'd3;
      waiting        <= '0;
      queue_count    <= 3'd0;
      pos            <= 8'd0;
      filling        <= 1'b0;
      filled         <= 1'b0;
      idle           <= 8'd0;
      sof_seen       <= 1'b0;
      synced         <= 4'd0;
      pending        <= 4'd0;
      stalled        <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        discard[i]    <= 8'd0;
        position_x[i] <= '0;
        position_y[i] <= '0;
        row_tag[i]    <= '0;
      end
    end else begin

      // Port owner
      // A reserved grant leaves the turn where it was. A sof beat that ends
      // a slice can reserve its input after the next one was granted, and
      // that input would otherwise get the turn after the reserved one too.
      if (trigger) begin
        owner_valid <= pick_now;
        if (pick_now) begin
          owner <= pick;
          if (!reserved[pick]) begin
            last_pick <= pick;
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (slice_cut[i]) begin
          waiting[i] <= waiting[i] + 2'd1;
        end else if (grant[i] && reserved[i]) begin
          waiting[i] <= waiting[i] - 2'd1;
        end
      end

      // Consumer queue
      if (slice_done) begin
        queue[0] <= queue[1];
        queue[1] <= queue[2];
        queue[2] <= queue[3];
      end
      if (pick_now) begin
        queue[2'(queue_count - {2'd0, slice_done})] <= pick;
      end
      queue_count <= queue_count + {2'd0, pick_now} - {2'd0, slice_done};

      // Choice bookkeeping
      for (int i = 0; i < 4; i++) begin
        if (pick_now && pick == 2'(i)) begin
          pending[i] <= 1'b1;
        end else if (choice_valid && choice_stream == 2'(i)) begin
          pending[i] <= 1'b0;
        end
      end

      // Drop state
      for (int i = 0; i < 4; i++) begin
        if (abandon[i]) begin
          synced[i]  <= 1'b1;
          discard[i] <= 8'd0;
        end else if (drop_active[i]) begin
          if (head_sof[i]) begin
            synced[i]  <= 1'b1;
            discard[i] <= 8'd0;
          end else if (synced[i]) begin
            discard[i] <= discard[i] - 8'd1;
          end
        end
      end

      // Consumer
      if (emit) begin
        pos <= slice_done ? 8'd0 : pos + 8'd1;
      end
      if (consume && pos == 8'd0 && head_sof[current]) begin
        sof_seen <= 1'b1;
      end
      if (start_fill) begin
        filling <= 1'b1;
        filled  <= 1'b1;
      end
      if (consume || !active || filling) begin
        idle <= 8'd0;
      end else if (!stall_event) begin
        idle <= idle + 8'd1;
      end
      if (stall_event) begin
        filling           <= 1'b1;
        filled            <= 1'b1;
        idle              <= 8'd0;
        stalled[current]  <= 1'b1;
        discard[current]  <= 8'(BEATS_PER_SLICE) - pos;
      end
      if (slice_done) begin
        filling  <= 1'b0;
        filled   <= 1'b0;
        sof_seen <= 1'b0;
        idle     <= 8'd0;
        if (!filled && !start_fill) begin
          stalled[current] <= 1'b0;
        end
        position_x[current] <= row_end ? '0 : slice_x + 6'd1;
        position_y[current] <= row_end ? (last_row ? '0 : slice_y + 9'd1) : slice_y;
        if (row_end) begin
          row_tag[current] <= row_tag[current] + 8'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Beat and metadata outputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      meta_valid <= 1'b0;
    end else begin
      beat_valid <= emit;
      meta_valid <= slice_done;
    end
  end

  always_ff @(posedge clk) begin
    beat_data     <= emit_grey ? GREY_BEAT : head_data[current];
    beat_first    <= pos == 8'd0;
    beat_last     <= pos == LAST_POS;
    beat_stream   <= current;
    meta_stream   <= current;
    meta_x        <= slice_x;
    meta_y        <= slice_y;
    meta_tag      <= row_tag[current];
    meta_row_end  <= row_end;
    meta_last_row <= last_row;
  end

endmodule
