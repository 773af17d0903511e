library (slx_top_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
    downto : true;
  }
  cell ("slx_top") {
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    bus("data") {
      bus_type : data;
      direction : input;
      pin("data[2]") {
        direction : input;
        capacitance : 1.0;
        timing() {
          related_pin : "clk_core";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20.0");
          }
          fall_constraint(scalar) {
            values("20.0");
          }
        }
      }
      pin("data[1]") {
        direction : input;
        capacitance : 1.0;
      }
      pin("data[0]") {
        direction : input;
        capacitance : 1.0;
      }
    }
    pin("ready") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("150.0");
        }
        cell_fall(scalar) {
          values("150.0");
        }
      }
    }
  }
}
