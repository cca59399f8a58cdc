// ============================================================================
// axi_lite_master.sv : AXI4-Lite register driver on the divided clock
// ============================================================================

module axi_lite_master (
  input  logic        clk,
  input  logic        axi_phase,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import splicer_tb_pkg::*;

  localparam int TIMEOUT = 1000;

  // Channel order of a write: 0 together, 1 address first, 2 data first
  int     write_order    = 0;
  int     response_delay = 0;
  bit     randomize      = 1'b0;

  // Edge on which the last write had both channels taken, and the last read its address
  longint write_taken    = 0;
  longint write_answered = 0;
  longint read_taken     = 0;

  // Requests are served one at a time by the process below, in ticket order
  int          ticket_next       = 0;
  int          ticket_serving    = 0;
  int          request_count     = 0;
  int          answer_count      = 0;
  int          request_kind      = 0;
  logic [11:0] request_address   = '0;
  logic [31:0] request_data      = '0;
  logic [3:0]  request_strobes   = 4'hF;
  bit          request_immediate = 1'b0;
  logic [31:0] answer_data       = '0;
  int          answer_order      = 0;
  bit          answer_ok         = 1'b0;

  initial begin
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  // Returns just after a clk edge that is also a rising edge of clk_axi
  task automatic axi_edge();
    do begin
      @(posedge clk);
    end while (axi_phase !== 1'b0);
  endtask

  // A falling clk edge followed by a rising edge of clk_axi
  task automatic axi_setup_point();
    do begin
      @(negedge clk);
    end while (axi_phase !== 1'b0);
  endtask

  // Inputs change on falling clk edges, so neither clock samples them changing
  task automatic drive_point();
    @(negedge clk);
  endtask

  // immediate: the caller stands on a setup point and the request goes out at once
  task automatic write(input logic [11:0] address, input logic [31:0] value, output bit ok,
                       input bit immediate = 1'b0, input logic [3:0] strobes = 4'hF);
    bit address_done;
    bit data_done;
    int order;
    int delay;
    int waited;

    order = write_order;
    delay = response_delay;
    if (randomize) begin
      order = $urandom_range(2);
      delay = $urandom_range(2);
    end
    ok = 1'b0;
    address_done = 1'b0;
    data_done    = 1'b0;

    if (!immediate) begin
      axi_setup_point();
    end
    awaddr  = address;
    wdata   = value;
    wstrb   = strobes;
    awvalid = order != 2;
    wvalid  = order != 1;

    waited = 0;
    while (!(address_done && data_done)) begin
      axi_edge();
      if (bvalid && bready) begin
        fail($sformatf("AXI write %h: response before the address and data were taken", address));
      end
      if (awvalid && awready) begin
        address_done = 1'b1;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
      end
      if (address_done && data_done) begin
        write_taken = cycle;
      end
      drive_point();
      awvalid = !address_done && (order != 2 || data_done);
      wvalid  = !data_done && (order != 1 || address_done);
      waited++;
      if (axi_reset) begin
        awvalid = 1'b0;
        wvalid  = 1'b0;
        return;
      end
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI write %h: address or data never taken", address));
        awvalid = 1'b0;
        wvalid  = 1'b0;
        return;
      end
    end

    // Response
    for (int d = 0; d < delay; d++) begin
      axi_edge();
    end
    drive_point();
    bready = 1'b1;
    waited = 0;
    do begin
      axi_edge();
      waited++;
      if (axi_reset) begin
        drive_point();
        bready = 1'b0;
        return;
      end
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI write %h: no response", address));
        drive_point();
        bready = 1'b0;
        return;
      end
    end while (!bvalid);
    write_answered = cycle;
    if (bresp !== 2'b00) begin
      fail($sformatf("AXI write %h: response %0d, OKAY expected", address, bresp));
    end
    drive_point();
    bready = 1'b0;
    ok = 1'b1;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value, output bit ok,
                      input bit immediate = 1'b0);
    int delay;
    int waited;

    delay = randomize ? $urandom_range(2) : response_delay;
    ok    = 1'b0;
    value = '0;

    if (!immediate) begin
      axi_setup_point();
    end
    araddr  = address;
    arvalid = 1'b1;
    waited  = 0;
    do begin
      axi_edge();
      waited++;
      if (axi_reset) begin
        drive_point();
        arvalid = 1'b0;
        return;
      end
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI read %h: address never taken", address));
        drive_point();
        arvalid = 1'b0;
        return;
      end
    end while (!arready);
    read_taken = cycle;
    drive_point();
    arvalid = 1'b0;

    for (int d = 0; d < delay; d++) begin
      axi_edge();
    end
    drive_point();
    rready = 1'b1;
    waited = 0;
    do begin
      axi_edge();
      waited++;
      if (axi_reset) begin
        drive_point();
        rready = 1'b0;
        return;
      end
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI read %h: no data", address));
        drive_point();
        rready = 1'b0;
        return;
      end
    end while (!rvalid);
    value = rdata;
    if (rresp !== 2'b00) begin
      fail($sformatf("AXI read %h: response %0d, OKAY expected", address, rresp));
    end
    drive_point();
    rready = 1'b0;
    ok = 1'b1;
  endtask

  // Write and read of one register presented on the same clk_axi edge
  task automatic write_and_read(input logic [11:0] address, input logic [31:0] value,
                                output logic [31:0] seen, output int order, output bit ok);
    bit write_ok;
    bit read_ok;
    bit saved_random;
    int saved_order;
    saved_random = randomize;
    saved_order  = write_order;
    randomize    = 1'b0;
    write_order  = 0;
    axi_setup_point();
    fork
      write(address, value, write_ok, 1'b1);
      read(address, seen, read_ok, 1'b1);
    join
    randomize   = saved_random;
    write_order = saved_order;
    order = read_taken <= write_taken ? 0 : read_taken < write_answered ? 1 : 2;
    ok = write_ok && read_ok;
  endtask

  // Kinds: 1 write, 2 read, 3 write and read on the same edge
  initial begin
    forever begin
      wait (request_count != answer_count);
      case (request_kind)
        1: write(request_address, request_data, answer_ok, request_immediate, request_strobes);
        2: read(request_address, answer_data, answer_ok, request_immediate);
        default: write_and_read(request_address, request_data, answer_data, answer_order, answer_ok);
      endcase
      answer_count = request_count;
    end
  end

endmodule
