library (cells) {
  cell (BUF) {
    pin (A) { direction : input; }
    pin (Y) {
      direction : output;
      function : "A";
      timing () { related_pin : "A"; timing_sense : positive_unate; }
    }
  }
  cell (AND2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) {
      direction : output;
      function : "(A * B)";
      timing () { related_pin : "A"; timing_type : combinational; }
      timing () { related_pin : "B"; timing_type : combinational; }
    }
  }
  cell (DFF) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) {
      direction : input;
      timing () { related_pin : "CLK"; timing_type : setup_rising; }
    }
    pin (Q) {
      direction : output;
      function : "IQ";
      timing () { related_pin : "CLK"; timing_type : rising_edge; }
    }
  }
  cell (LATCH) {
    latch (IQ, IQN) { enable : "CLK"; data_in : "D"; }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (Q) {
      direction : output;
      function : "IQ";
      timing () { related_pin : "D"; timing_type : combinational; }
      timing () { related_pin : "CLK"; timing_type : rising_edge; }
    }
  }
  cell (GATE) {
    clock_gating_integrated_cell : "latch_posedge";
    statetable ("CLK ENA", "IQ") { table : "L L : - : L, L H : - : H, H - : - : N"; }
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (GCLK) {
      direction : output;
      clock_gate_out_pin : true;
      timing () { related_pin : "CLK"; timing_type : combinational; }
    }
  }
}
