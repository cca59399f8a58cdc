// ============================================================================
// band_store.sv : four store banks around the crossbar
// ============================================================================

module band_store (
  input  logic              clk,
  input  logic              rst_n,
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
  output logic              store_ready,
  output logic              status_ready
);

  logic              clear_valid;
  logic [6:0]        clear_address;
  logic [3:0]        access_valid;
  logic [3:0]        access_write;
  logic [3:0]        access_desc;
  logic [3:0][10:0]  access_addr;
  logic [3:0][1:0]   access_decoder;
  logic [255:0]      write_data;
  logic [3:0]        return_valid;
  logic [3:0][1:0]   return_decoder;
  logic [3:0][255:0] return_data;

  store_clear u_clear (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear_valid   (clear_valid),
    .clear_address (clear_address),
    .store_ready   (store_ready),
    .status_ready  (status_ready)
  );

  crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .store_ready    (store_ready),
    .clear_valid    (clear_valid),
    .clear_address  (clear_address),
    .wr_valid       (wr_valid),
    .wr_desc        (wr_desc),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_req_valid   (rd_req_valid),
    .rd_req_desc    (rd_req_desc),
    .rd_req_bank    (rd_req_bank),
    .rd_req_addr    (rd_req_addr),
    .rd_req_credit  (rd_req_credit),
    .rd_ret_valid   (rd_ret_valid),
    .rd_ret_data    (rd_ret_data),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_desc    (access_desc),
    .access_addr    (access_addr),
    .access_decoder (access_decoder),
    .write_data     (write_data),
    .return_valid   (return_valid),
    .return_decoder (return_decoder),
    .return_data    (return_data)
  );

  // ==========================================================================
  // Banks, bank 0 to the south
  // ==========================================================================

  store_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .access_valid   (access_valid[0]),
    .access_write   (access_write[0]),
    .access_desc    (access_desc[0]),
    .access_addr    (access_addr[0]),
    .access_decoder (access_decoder[0]),
    .write_data     (write_data),
    .return_valid   (return_valid[0]),
    .return_decoder (return_decoder[0]),
    .return_data    (return_data[0])
  );

  store_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .access_valid   (access_valid[1]),
    .access_write   (access_write[1]),
    .access_desc    (access_desc[1]),
    .access_addr    (access_addr[1]),
    .access_decoder (access_decoder[1]),
    .write_data     (write_data),
    .return_valid   (return_valid[1]),
    .return_decoder (return_decoder[1]),
    .return_data    (return_data[1])
  );

  store_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .access_valid   (access_valid[2]),
    .access_write   (access_write[2]),
    .access_desc    (access_desc[2]),
    .access_addr    (access_addr[2]),
    .access_decoder (access_decoder[2]),
    .write_data     (write_data),
    .return_valid   (return_valid[2]),
    .return_decoder (return_decoder[2]),
    .return_data    (return_data[2])
  );

  store_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .access_valid   (access_valid[3]),
    .access_write   (access_write[3]),
    .access_desc    (access_desc[3]),
    .access_addr    (access_addr[3]),
    .access_decoder (access_decoder[3]),
    .write_data     (write_data),
    .return_valid   (return_valid[3]),
    .return_decoder (return_decoder[3]),
    .return_data    (return_data[3])
  );

endmodule
