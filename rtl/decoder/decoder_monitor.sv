// ============================================================================
// decoder_monitor.sv : overrun, retry and read latency status
// ============================================================================

module decoder_monitor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  overwritten,
  input  logic        overrun,
  input  logic        retry,
  input  logic        latency_valid,
  input  logic [1:0]  latency_bank,
  input  logic [7:0]  latency_value,
  input  logic        latency_clear,

  output logic [15:0] sts_overruns,
  output logic [15:0] sts_retries,
  output logic [31:0] sts_latency
);

  // ==========================================================================
  // Event registers
  // ==========================================================================

  // The events come late from the row start and return logic, so they are
  // counted one cycle after they happen.
  logic [2:0] overwritten_q;
  logic       overrun_q;
  logic       retry_q;
  logic       latency_valid_q;
  logic [1:0] latency_bank_q;
  logic [7:0] latency_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overwritten_q   <= 3'd0;
      overrun_q       <= 1'b0;
      retry_q         <= 1'b0;
      latency_valid_q <= 1'b0;
    end else begin
      overwritten_q   <= overwritten;
      overrun_q       <= overrun;
      retry_q         <= retry;
      latency_valid_q <= latency_valid;
    end
  end

  always_ff @(posedge clk) begin
    latency_bank_q  <= latency_bank;
    latency_value_q <= latency_value;
  end

  // ==========================================================================
  // Saturating counts
  // ==========================================================================

  logic [16:0] overruns_sum;

  assign overruns_sum = {1'b0, sts_overruns} + {14'd0, overwritten_q} + {16'd0, overrun_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_overruns <= 16'd0;
      sts_retries  <= 16'd0;
    end else begin
      sts_overruns <= overruns_sum[16] ? 16'hFFFF : overruns_sum[15:0];
      if (retry_q && sts_retries != 16'hFFFF) begin
        sts_retries <= sts_retries + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Largest latency per bank
  // ==========================================================================

  // Each bank gets its own comparator and a constant slice, because one
  // synthesis frontend read a variable part-select as a target wrongly.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n || latency_clear) begin
        sts_latency[8 * bank +: 8] <= 8'd0;
      end else if (latency_valid_q && latency_bank_q == 2'(bank) && latency_value_q > sts_latency[8 * bank +: 8]) begin
        sts_latency[8 * bank +: 8] <= latency_value_q;
      end
    end
  end

endmodule
