library (edenton_trg_func_fast) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell ("edenton_trg") {
    is_macro_cell : true;
    pin("clk_smp") {
      direction : input;
      capacitance : 2.4;
      clock : true;
    }
    pin("trig0_valid") {
      direction : output;
      timing() {
        related_pin : "clk_smp";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("402.6");
        }
        rise_transition(scalar) {
          values("14.1");
        }
        cell_fall(scalar) {
          values("406.6");
        }
        fall_transition(scalar) {
          values("12.5");
        }
      }
    }
  }
}
