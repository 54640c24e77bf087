/* Clock tree arcs within the tolerance of the case figures */
library (cbr_ss) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,40,80");
  }
  cell (cbr) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
          values("290,300,310");
        }
        cell_fall(template_1) {
          values("290,300,310");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
          values("350,360,370");
        }
        cell_fall(template_1) {
          values("350,360,370");
        }
      }
    }
    pin("in_last") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
    }
  }
}
