// ============================================================================
// decoder_link.sv : configuration and status registers at one decoder
// ============================================================================

module decoder_link (
  input  logic        clk,
  input  logic        enable,
  input  logic [6:0]  width,
  input  logic [8:0]  height,
  input  logic        store_ready,
  input  logic [3:0]  win_enable,
  input  logic [7:0]  win_input,
  input  logic [23:0] win_x0,
  input  logic [23:0] win_x1,
  input  logic [23:0] win_sx,
  input  logic [35:0] win_y0,
  input  logic [35:0] win_y1,
  input  logic [35:0] in_index,
  input  logic [31:0] in_tag,
  input  logic [3:0]  in_done,
  input  logic [3:0]  in_lost,
  input  logic [23:0] tolerance,
  input  logic        probe,
  input  logic [1:0]  probe_bank,
  input  logic        lat_clear,
  output logic        cfg_enable,
  output logic [6:0]  cfg_width,
  output logic [8:0]  cfg_height,
  output logic        cfg_store_ready,
  output logic [3:0]  cfg_win_enable,
  output logic [7:0]  cfg_win_input,
  output logic [23:0] cfg_win_x0,
  output logic [23:0] cfg_win_x1,
  output logic [23:0] cfg_win_sx,
  output logic [35:0] cfg_win_y0,
  output logic [35:0] cfg_win_y1,
  output logic [35:0] cfg_in_index,
  output logic [31:0] cfg_in_tag,
  output logic [3:0]  cfg_in_done,
  output logic [3:0]  cfg_in_lost,
  output logic [23:0] cfg_tolerance,
  output logic        cfg_probe,
  output logic [1:0]  cfg_probe_bank,
  output logic        cfg_lat_clear,
  input  logic [15:0] sts_overruns,
  input  logic [15:0] sts_retries,
  input  logic [31:0] sts_latency,
  input  logic [3:0]  sts_lanes,
  output logic [15:0] overruns,
  output logic [15:0] retries,
  output logic [31:0] latency,
  output logic [3:0]  lanes
);

  logic        relay_enable;
  logic [6:0]  relay_width;
  logic [8:0]  relay_height;
  logic        relay_store_ready;
  logic [3:0]  relay_win_enable;
  logic [7:0]  relay_win_input;
  logic [23:0] relay_win_x0;
  logic [23:0] relay_win_x1;
  logic [23:0] relay_win_sx;
  logic [35:0] relay_win_y0;
  logic [35:0] relay_win_y1;
  logic [23:0] relay_tolerance;
  logic        relay_probe;
  logic [1:0]  relay_probe_bank;
  logic        relay_lat_clear;

  // Configuration relay. The register block stands in the north and decoder 0
  // in the south, so configuration crosses the die in two register stages.
  always_ff @(posedge clk) begin
    relay_enable      <= enable;
    relay_width       <= width;
    relay_height      <= height;
    relay_store_ready <= store_ready;
    relay_win_enable  <= win_enable;
    relay_win_input   <= win_input;
    relay_win_x0      <= win_x0;
    relay_win_x1      <= win_x1;
    relay_win_sx      <= win_sx;
    relay_win_y0      <= win_y0;
    relay_win_y1      <= win_y1;
    relay_tolerance   <= tolerance;
    relay_probe       <= probe;
    relay_probe_bank  <= probe_bank;
    relay_lat_clear   <= lat_clear;
  end

  // Configuration
  always_ff @(posedge clk) begin
    cfg_enable      <= relay_enable;
    cfg_width       <= relay_width;
    cfg_height      <= relay_height;
    cfg_store_ready <= relay_store_ready;
    cfg_win_enable  <= relay_win_enable;
    cfg_win_input   <= relay_win_input;
    cfg_win_x0      <= relay_win_x0;
    cfg_win_x1      <= relay_win_x1;
    cfg_win_sx      <= relay_win_sx;
    cfg_win_y0      <= relay_win_y0;
    cfg_win_y1      <= relay_win_y1;
    cfg_tolerance   <= relay_tolerance;
    cfg_probe       <= relay_probe;
    cfg_probe_bank  <= relay_probe_bank;
    cfg_lat_clear   <= relay_lat_clear;
  end

  // Input progress
  always_ff @(posedge clk) begin
    cfg_in_index <= in_index;
    cfg_in_tag   <= in_tag;
    cfg_in_done  <= in_done;
    cfg_in_lost  <= in_lost;
  end

  // Status
  always_ff @(posedge clk) begin
    overruns <= sts_overruns;
    retries  <= sts_retries;
    latency  <= sts_latency;
    lanes    <= sts_lanes;
  end

endmodule
