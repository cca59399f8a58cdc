/* ========================================================================== */
/* decoder.lib : model without one bus bit and one arc                        */
/* ========================================================================== */
library (decoder_func_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type (cfg_width) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("decoder") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin("rd_req_credit") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("52.1");
        }
      }
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.009;
    }
    pin("vout_valid") {
      direction : output;
    }
    bus("cfg_width") {
      bus_type : cfg_width;
      direction : input;
      pin("cfg_width[1]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("12.5");
          }
        }
      }
    }
  }
}
