library (boundary_case) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_voltage : 1.08;
  nom_temperature : 125;
  type (pair) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell (fec_port) {
    area : 10000;
    pin (clk_sym) {
      direction : input;
      clock : true;
      capacitance : 0.005;
    }
    pin (clk_half) {
      direction : input;
      clock : true;
      capacitance : 0.005;
    }
    pin (clk_qtr) {
      direction : input;
      clock : true;
      capacitance : 0.005;
    }
    bus (phy_rx_symbol) {
      bus_type : pair;
      direction : input;
      capacitance : 0.002;
    }
    pin (phy_rx_frame) {
      direction : input;
      capacitance : 0.002;
    }
    bus (div_phase) {
      bus_type : pair;
      direction : input;
      capacitance : 0.002;
    }
    pin (rst_sym_n) {
      direction : input;
      capacitance : 0.002;
    }
    bus (up_data) {
      bus_type : pair;
      direction : input;
      capacitance : 0.002;
    }
    bus (up_keep) {
      bus_type : pair;
      direction : input;
      capacitance : 0.002;
    }
    pin (up_last) {
      direction : input;
      capacitance : 0.002;
    }
    pin (up_valid) {
      direction : input;
      capacitance : 0.002;
    }
    pin (cfg_rx_enable) {
      direction : input;
      capacitance : 0.002;
    }
    pin (scan_mode) {
      direction : input;
      capacitance : 0.080;
    }
    pin (scan_en) {
      direction : input;
      capacitance : 0.002;
    }
    bus (scan_in) {
      bus_type : pair;
      direction : input;
      capacitance : 0.002;
    }
    bus (dn_data) {
      bus_type : pair;
      direction : output;
    }
    pin (dn_valid) {
      direction : output;
    }
    pin (up_ready) {
      direction : output;
    }
    pin (phy_tx_frame) {
      direction : output;
    }
  }
}
