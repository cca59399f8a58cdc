// ============================================================================
// encoder_input_port.sv : one video input with a two-beat buffer
// ============================================================================

module encoder_input_port
  import splicer_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  pin_reset_n,

  input  logic [BEAT_BITS-1:0]  vin_data,
  input  logic                  vin_valid,
  input  logic                  vin_sof,
  output logic                  vin_ready,

  input  logic                  store_ready,
  input  logic                  grant,
  input  logic                  pop,
  input  logic                  careful,
  input  logic                  abandon,

  output logic                  head_valid,
  output logic                  head_sof,
  output logic [BEAT_BITS-1:0]  head_data,
  output logic                  offered,
  output logic                  sof_offered,
  output logic                  slice_asked,
  output logic                  slice_cut
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic [BEAT_BITS-1:0] pin_data;
  logic                 pin_valid;
  logic                 pin_sof;
  logic                 ready_q;
  logic                 ready_d;

  always_ff @(posedge clk) begin
    pin_data  <= vin_data;
    pin_valid <= vin_valid;
    pin_sof   <= vin_sof;
  end

  assign vin_ready = ready_q;

  logic beat_in;
  logic refund;

  assign beat_in = pin_valid & ready_d;
  assign refund  = ready_d & ~pin_valid;
  assign offered = pin_valid;

  // A beat seen in the pin register after a cycle without ready is still
  // on offer, since a source holds it until taken. While beats are dropped,
  // only such a beat without sof is taken, so a sof beat stays at the source
  // until its slice is granted and the slice then arrives without a gap.
  logic peeked_junk;

  assign peeked_junk = ~ready_q & ~ready_d & pin_valid & ~pin_sof;
  assign sof_offered = ~ready_d & pin_valid & pin_sof;

  // ==========================================================================
  // Two-beat buffer, bypassed when empty
  // ==========================================================================

  logic [1:0]         count;
  logic [BEAT_BITS:0] entry0;
  logic [BEAT_BITS:0] entry1;
  logic [BEAT_BITS:0] pin_beat;
  logic               take;

  assign pin_beat   = {pin_sof, pin_data};
  assign head_valid = (count != 2'd0) | beat_in;
  assign head_sof   = (count != 2'd0) ? entry0[BEAT_BITS] : pin_sof;
  assign head_data  = (count != 2'd0) ? entry0[BEAT_BITS-1:0] : pin_data;
  assign take       = pop & head_valid;

  always_ff @(posedge clk) begin
    if (count == 2'd0 || (count == 2'd1 && take)) begin
      entry0 <= pin_beat;
    end else if (count == 2'd2 && take) begin
      entry0 <= entry1;
    end
    if ((count == 2'd1 && !take) || (count == 2'd2 && take)) begin
      entry1 <= pin_beat;
    end
  end

  logic [1:0] count_next;

  assign count_next = count + {1'b0, beat_in} - {1'b0, take};

  // ==========================================================================
  // Port slice accounting
  // ==========================================================================

  // requested counts the ready cycles of the open port slice that carried or
  // may still carry a beat; known counts the beats that have arrived.
  logic       synced;
  logic       open;
  logic [7:0] requested;
  logic [7:0] known;
  logic       new_slice;
  logic [7:0] requested_live;
  logic [7:0] known_next;
  logic       open_next;
  logic       space_ok;
  logic       budget_ok;
  logic       ready_next;

  assign new_slice = beat_in & pin_sof & (~synced | (known != 8'd0));
  assign slice_cut = beat_in & pin_sof & synced & (known != 8'd0);

  always_comb begin
    requested_live = requested - {7'd0, refund};
    known_next     = known + {7'd0, beat_in};
    open_next      = open;
    if (abandon) begin
      requested_live = 8'd0;
      known_next     = 8'd0;
      open_next      = 1'b0;
    end else if (new_slice) begin
      requested_live = 8'd1 + {7'd0, ready_q};
      known_next     = 8'd1;
      open_next      = 1'b1;
    end else if (grant && !open) begin
      requested_live = 8'd0;
      known_next     = 8'd0;
      open_next      = 1'b1;
    end else if (known_next == 8'(BEATS_PER_SLICE)) begin
      open_next = 1'b0;
    end
  end

  assign space_ok   = ({1'b0, count_next} + {2'd0, ready_q}) <= 3'd1;
  assign budget_ok  = ~(synced | new_slice) | (open_next & (requested_live < 8'(BEATS_PER_SLICE)));
  assign ready_next = reset_n & store_ready & space_ok & budget_ok & (~careful | peeked_junk) & ~abandon;

  // The 192nd live ready of the slice. A ready that the pin register shows
  // unused (refund) leaves the count one short, and a sof beat arriving now
  // has just reset it.
  assign slice_asked = ready_q & open & (requested == 8'(BEATS_PER_SLICE)) & ~refund & ~new_slice;

  always_ff @(posedge clk) begin
    if (!pin_reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_d   <= 1'b0;
      count     <= 2'd0;
      synced    <= 1'b0;
      open      <= 1'b0;
      requested <= 8'd0;
      known     <= 8'd0;
    end else begin
      ready_d   <= ready_q;
      count     <= count_next;
      synced    <= synced | new_slice | abandon;
      open      <= open_next;
      requested <= requested_live + {7'd0, ready_next};
      known     <= known_next;
    end
  end

endmodule
