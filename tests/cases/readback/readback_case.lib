/* ========================================================================== */
/* readback_case.lib : small block SS model for the views readback test       */
/* ========================================================================== */

library (readback_case_ss) {
  delay_model             : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit               : "1ps";
  voltage_unit            : "1v";
  current_unit            : "1mA";
  leakage_power_unit      : 1pW;
  pulling_resistance_unit : "1kohm";
  nom_process             : 1.0;
  nom_temperature         : 100.0;
  nom_voltage             : 0.63;

  cell (readback_case) {
    area : 4.6656;
    pin ("clock") {
      direction   : input;
      clock       : true;
      capacitance : 0.5;
    }
    pin ("data_in") {
      direction   : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clock";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("25"); }
        fall_constraint (scalar) { values ("25"); }
      }
      timing () {
        related_pin : "clock";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("6"); }
        fall_constraint (scalar) { values ("6"); }
      }
    }
    pin ("scan_enable") {
      direction   : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clock";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("30"); }
        fall_constraint (scalar) { values ("30"); }
      }
    }
    pin ("scan_in") {
      direction   : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clock";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("25"); }
        fall_constraint (scalar) { values ("25"); }
      }
    }
    pin ("data_out") {
      direction : output;
      timing () {
        related_pin     : "clock";
        timing_type     : rising_edge;
        cell_rise (scalar)       { values ("70"); }
        cell_fall (scalar)       { values ("65"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("18"); }
      }
    }
    pin ("VDD") {
      direction   : input;
      capacitance : 0.0;
    }
    pin ("VSS") {
      direction   : input;
      capacitance : 0.0;
    }
  }
}
