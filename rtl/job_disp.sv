module job_disp
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic disp_valid,
  input  logic [1:0] disp_port,
  input  job_t disp_job,
  output logic [NUM_DEC-1:0] port_credit_return,

  output logic [NUM_DEC-1:0] job_valid,
  input  logic [NUM_DEC-1:0] job_ready,
  output job_t [NUM_DEC-1:0] job_data,

  output logic empty
);

  // each port: the output register and one skid entry behind it
  logic [NUM_DEC-1:0] skid_valid;
  job_t [NUM_DEC-1:0] skid_job;

  logic [NUM_DEC-1:0] push;
  logic [NUM_DEC-1:0] take;
  logic [NUM_DEC-1:0][1:0] out_valid_next;
  job_t [NUM_DEC-1:0][1:0] out_job_next;
  logic [NUM_DEC-1:0][1:0] skid_valid_next;

  assign take = job_valid & job_ready;

  // both outcomes from registers, job_ready only selects at the end
  always_comb begin
    for (int k = 0; k < NUM_DEC; k++) begin
      push[k] = disp_valid && disp_port == 2'(k);

      out_valid_next[k][0] = job_valid[k] || push[k];
      out_job_next[k][0] = job_valid[k] ? job_data[k] : disp_job;
      skid_valid_next[k][0] = skid_valid[k] || (job_valid[k] && push[k]);

      out_valid_next[k][1] = skid_valid[k] || push[k];
      out_job_next[k][1] = skid_valid[k] ? skid_job[k] : disp_job;
      skid_valid_next[k][1] = skid_valid[k] && push[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= '0;
      skid_valid <= '0;
      port_credit_return <= '0;
    end else begin
      for (int k = 0; k < NUM_DEC; k++) begin
        job_valid[k] <= out_valid_next[k][take[k]];
        skid_valid[k] <= skid_valid_next[k][take[k]];
      end
      port_credit_return <= take;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_DEC; k++) begin
      job_data[k] <= out_job_next[k][take[k]];
      if (push[k]) begin
        skid_job[k] <= disp_job;
      end
    end
  end

  assign empty = !(|job_valid) && !(|skid_valid);

endmodule
