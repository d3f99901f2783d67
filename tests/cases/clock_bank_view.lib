/* a partition view cut down to its clk pin, 190 to 300 ps of insertion; scripts/clock_insertion.py reads it
   beside tests/cases/clock_spread_partitions.tsv */
library (tex_l1_bank_slow) {
  time_unit : "1ps";
  cell ("tex_l1_bank") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("190.0");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("300.0");
        }
      }
    }
    pin("fill_valid") {
      direction : input;
    }
  }
}
