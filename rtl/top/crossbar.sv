// ============================================================================
// crossbar.sv : band store write port, read requests, arbiters, returns
// ============================================================================

module crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              store_ready,
  input  logic              clear_valid,
  input  logic [6:0]        clear_address,
  input  logic              wr_valid,
  input  logic              wr_desc,
  input  logic [1:0]        wr_bank,
  input  logic [10:0]       wr_addr,
  input  logic [255:0]      wr_data,
  input  logic [3:0]        rd_req_valid,
  input  logic [3:0]        rd_req_desc,
  input  logic [3:0][1:0]   rd_req_bank,
  input  logic [3:0][10:0]  rd_req_addr,
  output logic [3:0]        rd_req_credit,
  output logic [3:0]        rd_ret_valid,
  output logic [3:0][255:0] rd_ret_data,
  output logic [3:0]        access_valid,
  output logic [3:0]        access_write,
  output logic [3:0]        access_desc,
  output logic [3:0][10:0]  access_addr,
  output logic [3:0][1:0]   access_decoder,
  output logic [255:0]      write_data,
  input  logic [3:0]        return_valid,
  input  logic [3:0][1:0]   return_decoder,
  input  logic [3:0][255:0] return_data
);

  logic             write_valid;
  logic             write_all;
  logic             write_desc;
  logic [1:0]       write_bank;
  logic [10:0]      write_addr;
  logic [3:0][3:0]  present;
  logic [3:0][3:0]  bank_present;
  logic [3:0]       head_desc;
  logic [3:0][10:0] head_addr;
  logic [3:0][3:0]  grant;
  logic [3:0]       granted;

  // Write register
  write_port u_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_valid      (wr_valid),
    .wr_desc       (wr_desc),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .clear_valid   (clear_valid),
    .clear_address (clear_address),
    .write_valid   (write_valid),
    .write_all     (write_all),
    .write_desc    (write_desc),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data)
  );

  // Requests by bank, grants back by decoder
  for (genvar d = 0; d < 4; d++) begin : g_route
    assign granted[d] = grant[0][d] | grant[1][d] | grant[2][d] | grant[3][d];
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign bank_present[b][d] = present[d][b];
    end
  end

  // Request FIFOs and return registers, one per decoder
  for (genvar d = 0; d < 4; d++) begin : g_decoder

    xbar_request u_request (
      .clk           (clk),
      .rst_n         (rst_n),
      .rd_req_valid  (rd_req_valid[d]),
      .rd_req_desc   (rd_req_desc[d]),
      .rd_req_bank   (rd_req_bank[d]),
      .rd_req_addr   (rd_req_addr[d]),
      .rd_req_credit (rd_req_credit[d]),
      .granted       (granted[d]),
      .present       (present[d]),
      .head_desc     (head_desc[d]),
      .head_addr     (head_addr[d])
    );

    xbar_return #(
      .DECODER (2'(d))
    ) u_return (
      .clk            (clk),
      .rst_n          (rst_n),
      .return_valid   (return_valid),
      .return_decoder (return_decoder),
      .return_data    (return_data),
      .rd_ret_valid   (rd_ret_valid[d]),
      .rd_ret_data    (rd_ret_data[d])
    );

  end

  // Arbiters, one per bank
  for (genvar b = 0; b < 4; b++) begin : g_bank

    xbar_arbiter #(
      .BANK (2'(b))
    ) u_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .store_ready    (store_ready),
      .write_valid    (write_valid),
      .write_all      (write_all),
      .write_desc     (write_desc),
      .write_bank     (write_bank),
      .write_addr     (write_addr),
      .present        (bank_present[b]),
      .head_desc      (head_desc),
      .head_addr      (head_addr),
      .grant          (grant[b]),
      .access_valid   (access_valid[b]),
      .access_write   (access_write[b]),
      .access_desc    (access_desc[b]),
      .access_addr    (access_addr[b]),
      .access_decoder (access_decoder[b])
    );

  end

endmodule
