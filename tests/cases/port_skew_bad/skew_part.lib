/* Timing view of the faulty partition, at the slow corner */
library (skew_part) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_temperature : 100 ;
  nom_voltage : 0.63 ;

  cell (skew_part) {
    area : 800 ;
    pin (core_clk) {
      direction : input ;
      clock : true ;
      capacitance : 1.0 ;
    }
    pin (data_in) {
      direction : input ;
      capacitance : 0.6 ;
      timing () {
        related_pin : "core_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("20") ; }
        fall_constraint (scalar) { values ("20") ; }
      }
    }
    pin (data_out) {
      direction : output ;
      timing () {
        related_pin : "core_clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("60") ; }
        cell_fall (scalar) { values ("60") ; }
        rise_transition (scalar) { values ("15") ; }
        fall_transition (scalar) { values ("15") ; }
      }
    }
  }
}
