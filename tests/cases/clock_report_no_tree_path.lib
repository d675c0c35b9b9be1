library (mshr_bank_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell ("mshr_bank") {
    is_macro_cell : true;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 2.3234;
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("241.13667");
        }
        cell_fall (scalar) {
          values ("275.22284");
        }
      }
    }
    pin ("rst_n") {
      direction : input;
      capacitance : 0.5;
    }
  }
}
