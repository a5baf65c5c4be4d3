  localparam real CORE_PERIOD = 1.25;
  // The register clock runs 0.04% slow, so that its edges sweep the whole
  // core period in the course of a run.
  localparam real REGISTER_PERIOD = 5.002;
  // Inputs change on the falling edge and outputs are read 40 ps before the
  // rising edge. The port budgets count from the mean clock arrival, about
  // 0.4 ns after the port's edge at SS, so an output can still move after
  // the falling edge there.
  localparam real SAMPLE_LEAD = 0.04;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_sample = 1'b0;
  logic register_sample = 1'b0;
  longint cycle = 0;
  longint reg_cycle = 0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #(REGISTER_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #(CORE_PERIOD - SAMPLE_LEAD) core_sample = 1'b1;
    #(SAMPLE_LEAD / 2.0) core_sample = 1'b0;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    #(REGISTER_PERIOD - SAMPLE_LEAD) register_sample = 1'b1;
    #(SAMPLE_LEAD / 2.0) register_sample = 1'b0;
  end

  // corner of the delays, for the summary line
  string delays = "zero delay";
  initial void'($value$plusargs("delays=%s", delays));
