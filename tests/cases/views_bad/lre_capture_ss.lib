/* Bad case of the views check, as make views writes it at SS, capture mode: the arcs of lre_ss.lib */
library (lre_capture_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  type ("sn_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("tx_tkeep") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("lre") {
    area : 200.0;
    cell_leakage_power : 12000000.0;
    is_macro_cell : true;
    pin("clk_cfg") {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("20.0");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("300.0");
        }
      }
    }
    pin("clk_net") {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("20.0");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("150.0");
        }
      }
    }
    pin("scan_clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin("rst_core_n") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-250.0");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("450.0");
        }
      }
    }
    pin("rx_tvalid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_net";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-120.0");
        }
      }
      timing() {
        related_pin : "clk_net";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("260.0");
        }
      }
    }
    pin("sn_ready") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("370.0");
        }
      }
    }
    pin("sn_valid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-270.0");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("450.0");
        }
      }
    }
    pin("test_mode") {
      direction : input;
      capacitance : 1.0;
    }
    pin("tx_tvalid") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_net";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("240.0");
        }
      }
    }
    bus("sn_data") {
      bus_type : sn_data;
      direction : input;
    pin("sn_data[1]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("455.0");
        }
      }
    }
    pin("sn_data[0]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-265.0");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("452.0");
        }
      }
    }
    }
    bus("tx_tkeep") {
      bus_type : tx_tkeep;
      direction : output;
    pin("tx_tkeep[1]") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_net";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("250.0");
        }
      }
    }
    pin("tx_tkeep[0]") {
      direction : output;
      capacitance : 1.0;
    }
    }
  }
}
