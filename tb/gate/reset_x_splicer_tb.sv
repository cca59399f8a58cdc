// ============================================================================
// reset_x_splicer_tb.sv : four-state reset run of the splicer top
// ============================================================================

`timescale 1ns/1ps

module reset_x_splicer_tb;

  localparam int RESET_CYCLES = 16;
  localparam int TIMEOUT      = 400;

  logic        clk = 1'b0;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic [79:0] vin_data  [4];
  logic [3:0]  vin_valid;
  logic [3:0]  vin_sof;
  wire  [3:0]  vin_ready;
  wire  [79:0] vout_data [4];
  wire  [3:0]  vout_valid;
  wire  [3:0]  vout_sof;
  logic [3:0]  vout_ready;
  logic [11:0] awaddr;
  logic        awvalid;
  wire         awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  wire         wready;
  wire  [1:0]  bresp;
  wire         bvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  wire         arready;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         rvalid;
  logic        rready;
  wire         axi_phase;
  logic [53:0] scan_in;
  wire  [53:0] scan_out;

  string       trace_file;
  int          trace;
  longint      cycle = 0;

  always #0.357 clk = ~clk;

  splicer dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .vin0_data     (vin_data[0]),
    .vin0_valid    (vin_valid[0]),
    .vin0_sof      (vin_sof[0]),
    .vin0_ready    (vin_ready[0]),
    .vin1_data     (vin_data[1]),
    .vin1_valid    (vin_valid[1]),
    .vin1_sof      (vin_sof[1]),
    .vin1_ready    (vin_ready[1]),
    .vin2_data     (vin_data[2]),
    .vin2_valid    (vin_valid[2]),
    .vin2_sof      (vin_sof[2]),
    .vin2_ready    (vin_ready[2]),
    .vin3_data     (vin_data[3]),
    .vin3_valid    (vin_valid[3]),
    .vin3_sof      (vin_sof[3]),
    .vin3_ready    (vin_ready[3]),
    .vout0_data    (vout_data[0]),
    .vout0_valid   (vout_valid[0]),
    .vout0_sof     (vout_sof[0]),
    .vout0_ready   (vout_ready[0]),
    .vout1_data    (vout_data[1]),
    .vout1_valid   (vout_valid[1]),
    .vout1_sof     (vout_sof[1]),
    .vout1_ready   (vout_ready[1]),
    .vout2_data    (vout_data[2]),
    .vout2_valid   (vout_valid[2]),
    .vout2_sof     (vout_sof[2]),
    .vout2_ready   (vout_ready[2]),
    .vout3_data    (vout_data[3]),
    .vout3_valid   (vout_valid[3]),
    .vout3_sof     (vout_sof[3]),
    .vout3_ready   (vout_ready[3]),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .axi_phase     (axi_phase),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Trace
  // ==========================================================================

  // Every output at every falling edge, after the rising edge it counts
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (trace != 0) begin
      $fdisplay(trace, "%0d %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b",
                cycle, vin_ready[0], vin_ready[1], vin_ready[2], vin_ready[3],
                vout_valid[0], vout_valid[1], vout_valid[2], vout_valid[3],
                vout_sof[0], vout_sof[1], vout_sof[2], vout_sof[3],
                awready, wready, bresp, bvalid, arready, rresp, rvalid, axi_phase, scan_out,
                vout_data[0], vout_data[1], vout_data[2], vout_data[3], rdata);
    end
  end

  // Words returned to each decoder, descriptors of the probes among them
  for (genvar d = 0; d < 4; d++) begin : g_return
    wire         valid = d == 0 ? dut.u_decoder0.rd_ret_valid : d == 1 ? dut.u_decoder1.rd_ret_valid
                       : d == 2 ? dut.u_decoder2.rd_ret_valid : dut.u_decoder3.rd_ret_valid;
    wire [255:0] data  = d == 0 ? dut.u_decoder0.rd_ret_data : d == 1 ? dut.u_decoder1.rd_ret_data
                       : d == 2 ? dut.u_decoder2.rd_ret_data : dut.u_decoder3.rd_ret_data;

    always @(negedge clk) begin
      if (trace != 0 && valid !== 1'b0) begin
        $fdisplay(trace, "event return %0d %0d %b %b", cycle, d, valid, data);
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite on the edges of clk_axi
  // ==========================================================================

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    int waited       = 0;

    @(negedge dut.clk_axi);
    awaddr  = address;
    awvalid = 1'b1;
    wdata   = value;
    wstrb   = 4'hF;
    wvalid  = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge dut.clk_axi);
      address_done |= awready === 1'b1;
      data_done    |= wready === 1'b1;
      @(negedge dut.clk_axi);
      awvalid = !address_done;
      wvalid  = !data_done;
      waited++;
      if (waited > TIMEOUT) begin
        $error("reset_x: write to %h not taken", address);
        $finish;
      end
    end
    bready = 1'b1;
    do begin
      @(posedge dut.clk_axi);
      waited++;
      if (waited > TIMEOUT) begin
        $error("reset_x: no response to the write to %h", address);
        $finish;
      end
    end while (bvalid !== 1'b1);
    @(negedge dut.clk_axi);
    bready = 1'b0;
    $fdisplay(trace, "event write %0d %h %h", cycle, address, value);
  endtask

  task automatic axi_read(input logic [11:0] address);
    int waited = 0;

    @(negedge dut.clk_axi);
    araddr  = address;
    arvalid = 1'b1;
    do begin
      @(posedge dut.clk_axi);
      waited++;
      if (waited > TIMEOUT) begin
        $error("reset_x: read of %h not taken", address);
        $finish;
      end
    end while (arready !== 1'b1);
    @(negedge dut.clk_axi);
    arvalid = 1'b0;
    rready  = 1'b1;
    do begin
      @(posedge dut.clk_axi);
      waited++;
      if (waited > TIMEOUT) begin
        $error("reset_x: no data for the read of %h", address);
        $finish;
      end
    end while (rvalid !== 1'b1);
    $fdisplay(trace, "event read %0d %h %b %b", cycle, address, rdata, rresp);
    @(negedge dut.clk_axi);
    rready = 1'b0;
  endtask

  // ==========================================================================
  // Descriptors after the clear
  // ==========================================================================

  task automatic descriptor_sweep();
    int unknown [4][2];

    for (int slot = 0; slot < 128; slot++) begin
      unknown[0][0] += $isunknown(dut.u_band_store.u_bank0.u_desc.u_macro_a.u_macro.mem[slot]);
      unknown[0][1] += $isunknown(dut.u_band_store.u_bank0.u_desc.u_macro_b.u_macro.mem[slot]);
      unknown[1][0] += $isunknown(dut.u_band_store.u_bank1.u_desc.u_macro_a.u_macro.mem[slot]);
      unknown[1][1] += $isunknown(dut.u_band_store.u_bank1.u_desc.u_macro_b.u_macro.mem[slot]);
      unknown[2][0] += $isunknown(dut.u_band_store.u_bank2.u_desc.u_macro_a.u_macro.mem[slot]);
      unknown[2][1] += $isunknown(dut.u_band_store.u_bank2.u_desc.u_macro_b.u_macro.mem[slot]);
      unknown[3][0] += $isunknown(dut.u_band_store.u_bank3.u_desc.u_macro_a.u_macro.mem[slot]);
      unknown[3][1] += $isunknown(dut.u_band_store.u_bank3.u_desc.u_macro_b.u_macro.mem[slot]);
    end
    for (int bank = 0; bank < 4; bank++) begin
      $fdisplay(trace, "event descriptors %0d %0d %0d %0d", cycle, bank, unknown[bank][0], unknown[bank][1]);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic pulse_reset(input bit core, input bit axi);
    @(negedge clk);
    core_rst_n = !core;
    axi_rst_n  = !axi;
    repeat (RESET_CYCLES) @(negedge clk);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    $fdisplay(trace, "event release %0d %0d %0d", cycle, core, axi);
  endtask

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $error("reset_x: +trace is needed");
      $finish;
    end
    trace = $fopen(trace_file, "w");
    $fdisplay(trace, {"# cycle vin0_ready vin1_ready vin2_ready vin3_ready",
                      " vout0_valid vout1_valid vout2_valid vout3_valid vout0_sof vout1_sof vout2_sof vout3_sof",
                      " s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready s_axi_rresp s_axi_rvalid",
                      " axi_phase scan_out vout0_data vout1_data vout2_data vout3_data s_axi_rdata"});

    // Both resets from power-up, every other input idle
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    for (int port = 0; port < 4; port++) begin
      vin_data[port] = '0;
    end
    vin_valid  = '0;
    vin_sof    = '0;
    vout_ready = '1;
    awaddr     = '0;
    awvalid    = 1'b0;
    wdata      = '0;
    wstrb      = '0;
    wvalid     = 1'b0;
    bready     = 1'b0;
    araddr     = '0;
    arvalid    = 1'b0;
    rready     = 1'b0;
    scan_in    = '0;
    repeat (RESET_CYCLES) @(negedge clk);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    $fdisplay(trace, "event release %0d 1 1", cycle);

    // Descriptor clear
    repeat (160) @(negedge clk);
    descriptor_sweep();

    // Every register, then one probe of every decoder and bank
    for (int address = 'h000; address <= 'h028; address += 4) begin
      axi_read(address);
    end
    for (int address = 'h040; address < 'h070; address += 4) begin
      axi_read(address);
    end
    for (int address = 'h100; address < 'h200; address += 4) begin
      axi_read(address);
    end
    for (int decoder = 0; decoder < 4; decoder++) begin
      for (int bank = 0; bank < 4; bank++) begin
        axi_write('h01C, (bank << 4) | decoder);
        repeat (40) @(negedge clk);
      end
    end
    for (int address = 'h040; address < 'h070; address += 4) begin
      axi_read(address);
    end

    // Outputs on with every input lost soon, so grey frames go out
    axi_write('h008, (3 << 16) | 2);
    axi_write('h00C, 64);
    axi_write('h010, 0);
    axi_write('h018, 'hF);
    repeat (2000) @(negedge clk);
    axi_read('h024);

    // Each reset alone in mid-run
    pulse_reset(1'b1, 1'b0);
    repeat (300) @(negedge clk);
    pulse_reset(1'b0, 1'b1);
    repeat (300) @(negedge clk);
    descriptor_sweep();
    axi_read('h028);

    $fdisplay(trace, "event end %0d", cycle);
    $fclose(trace);
    trace = 0;
    $display("reset_x: run done at cycle %0d", cycle);
    $finish;
  end

endmodule
