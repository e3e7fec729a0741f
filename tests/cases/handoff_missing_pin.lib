library (rxv_top_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("rxv_top") {
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("data[0]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("20.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
  }
}
