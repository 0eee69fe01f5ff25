/* =============================================================================
   rb_case.lib  Timing view of the read-back test's small block
   ============================================================================= */
library (rb_case_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  type ("din") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("rb_case") {
    area : 381.024;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    bus("din") {
      bus_type : din;
      direction : input;
      capacitance : 0.001;
    }
    pin("dout") {
      direction : output;
      max_capacitance : 0.5;
    }
  }
}
