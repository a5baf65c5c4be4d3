module job_disp_props
  import harq_pkg::*;
(
  input logic                clk,
  input logic                rst,
  input logic [NUM_DEC-1:0]  job_valid,
  input logic [NUM_DEC-1:0]  skid_valid
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (rst);
  end

  // a skid entry is full only while its output register is
  always_comb begin
    if (started)
      assert ((skid_valid & ~job_valid) == '0);
  end

endmodule

bind job_disp job_disp_props u_props (
  .clk        (clk),
  .rst        (rst),
  .job_valid  (job_valid),
  .skid_valid (skid_valid)
);
