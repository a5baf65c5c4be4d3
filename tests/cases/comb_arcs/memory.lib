library (memory) {
  cell (RAM) {
    pin (clk) { direction : input; clock : true; }
    pin (addr) { direction : input; }
    pin (rd) {
      direction : output;
      timing () { related_pin : "addr"; timing_type : combinational; }
    }
  }
}
