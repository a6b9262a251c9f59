library (rre_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,fF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 0;
  nom_voltage : 0.77;

  cell ("rre") {
    area : 80.0;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 3.7;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("220"); }
        cell_fall (scalar) { values ("220"); }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("240"); }
        cell_fall (scalar) { values ("240"); }
      }
    }
    pin ("in_valid") {
      direction : input;
      capacitance : 0.8;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("30"); }
        fall_constraint (scalar) { values ("30"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("10"); }
        fall_constraint (scalar) { values ("10"); }
      }
    }
    pin ("in_credit") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("265"); }
        rise_transition (scalar) { values ("15"); }
        cell_fall (scalar) { values ("265"); }
        fall_transition (scalar) { values ("15"); }
      }
    }
  }
}
