library (cyl_rst_sync_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 20;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_upper_threshold_pct_rise : 80;
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;
  cell (cyl_rst_sync) {
    area : 116.12;
    dont_touch : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.004;
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.008;
    }
    pin (test_mode) {
      direction : input;
      capacitance : 0.004;
    }
    pin (rst_sync_n) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.7"); }
        cell_fall (scalar) { values ("0.7"); }
        rise_transition (scalar) { values ("0.2"); }
        fall_transition (scalar) { values ("0.2"); }
      }
    }
  }
}
