/* ========================================================================== */
/* decoder_garbled.lib : model with a line that does not parse                */
/* ========================================================================== */
library (decoder_func_fast) {
  time_unit : "1ps";
  cell ("decoder") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("rd_req_credit") direction output
  }
}
