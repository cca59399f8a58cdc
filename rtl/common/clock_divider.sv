// ============================================================================
// clock_divider.sv : divide-by-two clock with scan bypass
// ============================================================================

module clock_divider (
  input  logic clk,
  input  logic test_mode,
  input  logic clear,
  output logic clk_out,
  output logic phase
);

  logic next_phase;
  logic divided;
  logic functional;

  assign next_phase = ~clear & ~divided;

  // Toggle flop
  always_ff @(posedge clk) begin
    divided <= next_phase;
  end

  // The copy shares the toggle flop's next state, so it follows the divided
  // clock from the first edge without loading the clock net with data logic.
  always_ff @(posedge clk) begin
    phase <= next_phase;
  end

  // Scan bypass. The select is a kit cell under a fixed name, because the
  // constraints define the divided clock at its output pin.
  assign functional = ~test_mode;

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (divided),
    .B2 (functional),
    .Y  (clk_out)
  );

endmodule
