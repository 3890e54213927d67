/* ----------------------------------------------------------------------------
 * early_late_arcs.lib: one output with a late and an early arc
 * ------------------------------------------------------------------------- */
library (early_late_arcs) {
  delay_model                    : table_lookup;
  time_unit                      : "1ns";
  voltage_unit                   : "1V";
  current_unit                   : "1mA";
  capacitive_load_unit (1,pF);
  input_threshold_pct_rise       : 50;
  input_threshold_pct_fall       : 50;
  output_threshold_pct_rise      : 50;
  output_threshold_pct_fall      : 50;
  slew_lower_threshold_pct_rise  : 20;
  slew_lower_threshold_pct_fall  : 20;
  slew_upper_threshold_pct_rise  : 80;
  slew_upper_threshold_pct_fall  : 80;

  cell (block) {
    pin (clk) {
      direction   : input;
      clock       : true;
      capacitance : 0.001;
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar)       { values ("2.000"); }
        rise_transition (scalar) { values ("0.200"); }
        cell_fall (scalar)       { values ("2.100"); }
        fall_transition (scalar) { values ("0.200"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond    : "early";
        cell_rise (scalar)       { values ("1.000"); }
        rise_transition (scalar) { values ("0.100"); }
        cell_fall (scalar)       { values ("1.100"); }
        fall_transition (scalar) { values ("0.100"); }
      }
    }
  }
}
