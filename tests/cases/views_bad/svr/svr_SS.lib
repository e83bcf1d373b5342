library (svr_SS) {
  nom_voltage : 0.63;
  cell ("svr") {
    pin ("clk_core") {
      direction : input;
    }
  }
}
