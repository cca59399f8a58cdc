// ============================================================================
// decoder.v : port list of the Liberty bad case
// ============================================================================
module decoder (clk,
    rd_req_credit,
    test_mode,
    vout_valid,
    cfg_width);
 input clk;
 output rd_req_credit;
 input test_mode;
 output vout_valid;
 input [1:0] cfg_width;

 DFFHQNx1_ASAP7_75t_R credit_reg (.CLK(clk),
    .D(cfg_width[0]),
    .QN(rd_req_credit));
 DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk),
    .D(cfg_width[1]),
    .QN(vout_valid));
endmodule
