// ============================================================================
// clock_reset.sv : AXI clock divider and reset pipelines
// ============================================================================

module clock_reset (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       axi_rst_n,
  input  logic       test_mode,
  output logic       clk_axi,
  output logic       axi_phase,
  output logic [5:0] core_reset_n,
  output logic       axi_reset_n
);

  logic       core_sync_n;
  logic       axi_sync_n;
  logic       both_reset;
  logic       both_seen;
  logic [1:0] both_held;
  logic       phase_clear;
  logic       core_stage_n;
  logic [3:0] axi_hold_n;
  logic       axi_domain_sync_n;

  // Synchronizers
  reset_sync u_core_sync (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .release_enable (1'b1),
    .rst_n_sync     (core_sync_n)
  );

  reset_sync u_axi_core_sync (
    .clk            (clk),
    .rst_n          (axi_rst_n),
    .test_mode      (test_mode),
    .release_enable (1'b1),
    .rst_n_sync     (axi_sync_n)
  );

  // The clk_axi synchronizer releases at least four clk cycles after the clk
  // copy. It then clocks in a reset even where the divider phase only became
  // known at the release and its own flops missed the asynchronous assertion.
  // The last stage changes only where clk_axi falls, half a cycle before the
  // synchronizer clocks, so simulation and silicon release in the same cycle.
  always_ff @(posedge clk) begin
    axi_hold_n[2:0] <= {axi_hold_n[1:0], axi_sync_n};
    axi_hold_n[3]   <= axi_hold_n[2] & (axi_hold_n[3] | axi_phase);
  end

  reset_sync u_axi_sync (
    .clk            (clk_axi),
    .rst_n          (axi_rst_n),
    .test_mode      (test_mode),
    .release_enable (axi_hold_n[3]),
    .rst_n_sync     (axi_domain_sync_n)
  );

  // A plain stage after the clk_axi synchronizer keeps the asynchronous
  // assertion beside it, so the register block sees the reset only through
  // clk_axi paths and no path runs from the reset pin to an AXI output.
  always_ff @(posedge clk_axi) begin
    axi_reset_n <= axi_domain_sync_n;
  end

  // The divider phase is set by a one-cycle clear after a period in which
  // both resets were asserted together. Holding the divider through the
  // reset would stop clk_axi, and the clk_axi synchronizer and register
  // block would then see no reset edge in a simulation that starts with the
  // resets low. The synchronizers' outputs fall as soon as a reset is
  // asserted, so their conjunction passes two flops of its own before the
  // clear is formed: the divider's data pins then see only clocked changes.
  // The clear comes two cycles, one clk_axi period, later than it would
  // straight from the synchronizers, so the divider's phase against the
  // release is unchanged.
  assign both_reset  = ~core_sync_n & ~axi_sync_n;
  assign phase_clear = both_held[1] & ~both_held[0];

  always_ff @(posedge clk) begin
    both_seen <= both_reset;
    both_held <= {both_held[0], both_seen};
  end

  clock_divider u_divider (
    .clk       (clk),
    .test_mode (test_mode),
    .clear     (phase_clear),
    .clk_out   (clk_axi),
    .phase     (axi_phase)
  );

  // Core reset stages, one copy for each partition and one for the top
  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
    core_reset_n <= {6{core_stage_n}};
  end

endmodule
