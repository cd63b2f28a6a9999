library (pin_without_direction) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (NAND3xp33_ASAP7_75t_R) {
    area : 0.08748;
    pin (A) {
      direction : input;
      capacitance : 0.6;
    }
    pin (B) {
      capacitance : 0.6;
    }
    pin (C) {
      direction : input;
      capacitance : 0.6;
    }
    pin (Y) {
      direction : output;
      function : "(!A) + (!B) + (!C)";
    }
  }
}
