library (rxv_top_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("rxv_top") {
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("data[1]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) { values("360.0"); }
        cell_fall(scalar) { values("355.0"); }
      }
    }
  }
}
