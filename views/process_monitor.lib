library (process_monitor) {
  technology (cmos) ;
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1uA" ;
  capacitive_load_unit (1, pf) ;
  leakage_power_unit : "1nW" ;
  pulling_resistance_unit : "1kohm" ;
  nom_process : 1 ;
  nom_temperature : 25 ;
  nom_voltage : 1.2 ;
  voltage_map (VDD, 1.2) ;
  voltage_map (VSS, 0.0) ;

  cell (process_monitor) {
    area : 372100 ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;
    pg_pin (VDD) {
      pg_type : primary_power ;
      voltage_name : VDD ;
    }
    pg_pin (VSS) {
      pg_type : primary_ground ;
      voltage_name : VSS ;
    }
    pin (PAD_A) {
      direction : inout ;
      is_analog : true ;
      capacitance : 0 ;
    }
    pin (PAD_B) {
      direction : inout ;
      is_analog : true ;
      capacitance : 0 ;
    }
  }
}
