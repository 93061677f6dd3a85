/* The clock pin of the lane's timing model, with its clock tree path arcs */
library (lane_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);

  cell ("lane") {
    area : 268404.750;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0738;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("1.05000");
        }
        cell_fall(scalar) {
          values("1.04000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.24000");
        }
        cell_fall(scalar) {
          values("1.27000");
        }
      }
    }
  }
}
