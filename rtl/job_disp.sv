module job_disp
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic disp_valid,
  input  logic [1:0] disp_port,
  input  job_t disp_job,
  input  logic [3:0] disp_slot,
  output logic [NUM_DEC-1:0] port_credit_return,

  output logic [NUM_DEC-1:0] job_valid,
  input  logic [NUM_DEC-1:0] job_ready,
  output job_t [NUM_DEC-1:0] job_data,

  output logic [NUM_PARTS-1:0][NUM_DEC-1:0] part_take_valid,
  output logic [NUM_DEC-1:0][3:0] part_take_slot,

  output logic empty
);

  // each port: the output register and one skid entry behind it; the job's
  // grant slot is kept beside it for the take report
  logic [NUM_DEC-1:0] skid_valid;
  job_t [NUM_DEC-1:0] skid_job;
  logic [NUM_DEC-1:0][3:0] out_slot;
  logic [NUM_DEC-1:0][3:0] skid_slot;

  logic [NUM_DEC-1:0] push;
  logic [NUM_DEC-1:0] take;
  logic [NUM_DEC-1:0][1:0] out_valid_next;
  job_t [NUM_DEC-1:0][1:0] out_job_next;
  logic [NUM_DEC-1:0][1:0] skid_valid_next;
  logic [NUM_DEC-1:0][1:0][3:0] out_slot_next;

  assign take = job_valid & job_ready;

  // both outcomes from registers, job_ready only selects at the end
  always_comb begin
    for (int k = 0; k < NUM_DEC; k++) begin
      push[k] = disp_valid && disp_port == 2'(k);

      out_valid_next[k][0] = job_valid[k] || push[k];
      out_job_next[k][0] = job_valid[k] ? job_data[k] : disp_job;
      out_slot_next[k][0] = job_valid[k] ? out_slot[k] : disp_slot;
      skid_valid_next[k][0] = skid_valid[k] || (job_valid[k] && push[k]);

      out_valid_next[k][1] = skid_valid[k] || push[k];
      out_job_next[k][1] = skid_valid[k] ? skid_job[k] : disp_job;
      out_slot_next[k][1] = skid_valid[k] ? skid_slot[k] : disp_slot;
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
      out_slot[k] <= out_slot_next[k][take[k]];
      if (push[k]) begin
        skid_job[k] <= disp_job;
        skid_slot[k] <= disp_slot;
      end
    end
  end

  // take reports, one lane a port so that no take waits, registered at the
  // east edge and at the centre like the result lanes
  logic [NUM_DEC-1:0][2:0] take_carrier;
  logic [NUM_DEC-1:0][3:0] take_slot;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_DEC; k++) begin
      take_carrier[k] <= job_data[k].carrier;
      take_slot[k] <= out_slot[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_take_valid <= '0;
    end else begin
      for (int p = 0; p < NUM_PARTS; p++) begin
        for (int k = 0; k < NUM_DEC; k++) begin
          part_take_valid[p][k] <= port_credit_return[k] && take_carrier[k] == 3'(p);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    part_take_slot <= take_slot;
  end

  assign empty = !(|job_valid) && !(|skid_valid) && !(|port_credit_return) && !(|part_take_valid);

endmodule
