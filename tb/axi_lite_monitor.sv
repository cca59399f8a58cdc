// ============================================================================
// axi_lite_monitor.sv : AXI4-Lite slave protocol assertions
// ============================================================================

module axi_lite_monitor (
  input  logic        clk,
  input  logic        axi_phase,
  input  logic        armed,
  input  logic        in_reset,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready
);

  import splicer_tb_pkg::*;

  int          addresses    = 0;
  int          data_beats   = 0;
  int          responses    = 0;
  int          reads        = 0;
  int          read_data    = 0;
  logic        b_waiting    = 1'b0;
  logic [1:0]  b_held       = '0;
  logic        r_waiting    = 1'b0;
  logic [31:0] r_held       = '0;
  logic [1:0]  r_held_resp  = '0;
  logic        aw_busy      = 1'b0;
  logic        w_busy       = 1'b0;
  logic        ar_busy      = 1'b0;
  logic        aw_taken     = 1'b0;
  logic        w_taken      = 1'b0;
  int          b_due        = 0;

  // Sampled on rising edges of clk_axi only
  always @(posedge clk) begin
    if (axi_phase === 1'b0 && armed) begin
      if (in_reset) begin
        assert (!awready && !wready && !arready && !bvalid && !rvalid)
          else fail("AXI port ready or responding while its logic is in reset");
        addresses  = 0;
        data_beats = 0;
        responses  = 0;
        reads      = 0;
        read_data  = 0;
        b_waiting  = 1'b0;
        r_waiting  = 1'b0;
        aw_busy    = 1'b0;
        w_busy     = 1'b0;
        ar_busy    = 1'b0;
        aw_taken   = 1'b0;
        w_taken    = 1'b0;
        b_due      = 0;
      end else begin
        assert ($isunknown({awready, wready, arready, bvalid, rvalid}) == 0)
          else fail("AXI handshake output unknown");

        // A response holds until taken
        assert (!b_waiting || (bvalid && bresp === b_held))
          else fail("AXI write response withdrawn or changed before bready");
        assert (!r_waiting || (rvalid && rdata === r_held && rresp === r_held_resp))
          else fail("AXI read data withdrawn or changed before rready");

        // One write and one read at a time
        assert (!(aw_busy && awready) || (bvalid && bready))
          else fail("AXI write address ready again before the write response");
        assert (!(w_busy && wready) || (bvalid && bready))
          else fail("AXI write data ready again before the write response");
        assert (!(ar_busy && arready) || (rvalid && rready))
          else fail("AXI read address ready again before the read data");

        // A write is performed at the first edge after its later handshake,
        // and bvalid rises with it. An AXI reset in between may drop the write.
        if (axi_reset) begin
          b_due = 0;
        end
        if (b_due == 2) begin
          assert (!bvalid)
            else fail("AXI write response in the edge after the later handshake");
        end
        if (b_due == 1) begin
          assert (bvalid === 1'b1)
            else fail("AXI write response not valid in the second edge after the later handshake");
        end
        if (b_due > 0) begin
          b_due--;
        end

        // Responses only to requests taken
        if (bvalid && bready) begin
          responses++;
          aw_taken = 1'b0;
          w_taken  = 1'b0;
        end
        if (awvalid && awready) begin
          addresses++;
          aw_taken = 1'b1;
          b_due    = w_taken ? 2 : 0;
        end
        if (wvalid && wready) begin
          data_beats++;
          w_taken = 1'b1;
          b_due   = aw_taken ? 2 : 0;
        end
        if (arvalid && arready) begin
          reads++;
        end
        if (rvalid && rready) begin
          read_data++;
        end
        assert (responses <= addresses && responses <= data_beats)
          else fail("AXI write response without a write");
        assert (read_data <= reads)
          else fail("AXI read data without a read");

        aw_busy     = addresses > responses;
        w_busy      = data_beats > responses;
        ar_busy     = reads > read_data;
        b_waiting   = bvalid && !bready;
        b_held      = bresp;
        r_waiting   = rvalid && !rready;
        r_held      = rdata;
        r_held_resp = rresp;
      end
    end
  end

endmodule
