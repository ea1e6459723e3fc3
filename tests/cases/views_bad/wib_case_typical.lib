library (wib_case_typical) {
  time_unit : "1ps";
  cell ("wib_case") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("park_valid") {
      direction : input;
    }
    pin("out_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
 values("200.0");
        }
        cell_fall(scalar) {
 values("200.0");
        }
      }
    }
  }
}
