library (svr_SS) {
  nom_voltage : 0.63;
  cell ("svr") {
    pin ("clk_core") {
      direction : input;
    }
    pin ("scan_clk") {
      direction : input;
    }
    bus ("scan_in") {
      bus_type : scan_in;
      direction : input;
      pin ("scan_in[0]") {
        direction : input;
        timing () {
          related_pin : "clk_core";
          timing_type : hold_rising;
        }
        timing () {
          related_pin : "clk_core";
          timing_type : setup_rising;
        }
      }
    }
    bus ("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin ("scan_out[0]") {
        direction : output;
        timing () {
          related_pin : "clk_core";
          timing_type : falling_edge;
          cell_rise (scalar) {
            values ("630.0");
          }
        }
      }
    }
  }
}
