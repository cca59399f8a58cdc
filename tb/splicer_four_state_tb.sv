// ============================================================================
// splicer_four_state_tb.sv : top testbench from an unknown start
// ============================================================================

`timescale 1ns/1ps

module splicer_four_state_tb;

  int start;

  splicer_tb bench ();

  // Power-up values of the flops without a reset that clock the register
  // block. In four states the divider would hold X until its phase is set
  // after the release, so the register block would take no reset before it.
  // +divider_start gives the divider 0 or 1, and the phase clear's flops
  // start at 0. Every other flop and memory starts unknown.
  initial begin
    if ($value$plusargs("divider_start=%d", start)) begin
      force bench.dut.u_clock_reset.u_divider.divided = start[0];
      force bench.dut.u_clock_reset.both_seen         = 1'b0;
      force bench.dut.u_clock_reset.both_held         = 2'b00;
      #0.1;
      release bench.dut.u_clock_reset.u_divider.divided;
      release bench.dut.u_clock_reset.both_seen;
      release bench.dut.u_clock_reset.both_held;
    end
  end

endmodule
