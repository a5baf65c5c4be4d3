module grant_route
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_next,
  input  logic accept,

  input  logic grant_valid,
  output logic grant_ready,
  // the reserved bit is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  grant_t grant_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [NUM_PARTS-1:0] part_grant_valid,
  output part_grant_t part_grant_data,
  input  logic [NUM_PARTS-1:0] part_grant_ready,

  output logic empty
);

  localparam int CREDITS = 4;
  localparam int WIDTH = $bits(part_grant_t) + 3;

  part_grant_t incoming;
  part_grant_t head;
  logic [2:0] head_carrier;
  logic head_valid;
  logic head_pop;
  logic skid_empty;
  logic [NUM_PARTS-1:0] target;
  logic [NUM_PARTS-1:0] has_credit;
  logic [NUM_PARTS-1:0] sent;
  logic [NUM_PARTS-1:0] returned;
  logic [NUM_PARTS-1:0][2:0] credit;
  logic [NUM_PARTS-1:0] credit_full;

  // carrier and reserved bit come off here
  always_comb begin
    incoming.filler = grant_data.filler;
    incoming.max_iter = grant_data.max_iter;
    incoming.zc = grant_data.zc;
    incoming.bg = grant_data.bg;
    incoming.footprint = grant_data.footprint;
    incoming.deadline = grant_data.deadline;
    incoming.cb_count_m1 = grant_data.cb_count_m1;
    incoming.cbg_count_m1 = grant_data.cbg_count_m1;
    incoming.cbgfi = grant_data.cbgfi;
    incoming.cbgti = grant_data.cbgti;
    incoming.rv = grant_data.rv;
    incoming.ndi = grant_data.ndi;
    incoming.tb = grant_data.tb;
    incoming.process = grant_data.process;
  end

  // west skid buffer
  input_skid #(
    .WIDTH(WIDTH)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .rst_next(rst_next),
    .accept(accept),
    .in_valid(grant_valid),
    .in_ready(grant_ready),
    .in_data({incoming, grant_data.carrier}),
    .out_valid(head_valid),
    .out_pop(head_pop),
    .out_data({head, head_carrier}),
    .empty(skid_empty)
  );

  // carrier decode and credit check
  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      target[p] = head_carrier == 3'(p);
      has_credit[p] = credit[p] != 3'd0;
      credit_full[p] = credit[p] == 3'(CREDITS);
    end
  end

  assign head_pop = head_valid && accept && |(target & has_credit);
  assign sent = head_pop ? target : '0;

  // one credit for each free grant queue entry of a partition
  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= '0;
      for (int p = 0; p < NUM_PARTS; p++) begin
        credit[p] <= 3'(CREDITS);
      end
    end else begin
      returned <= part_grant_ready;
      for (int p = 0; p < NUM_PARTS; p++) begin
        credit[p] <= credit[p] - {2'd0, sent[p]} + {2'd0, returned[p]};
      end
    end
  end

  // strip stage, the partition input register follows
  always_ff @(posedge clk) begin
    if (rst) begin
      part_grant_valid <= '0;
    end else begin
      part_grant_valid <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      part_grant_data <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      empty <= 1'b1;
    end else begin
      empty <= skid_empty && !(|part_grant_valid) && !(|returned) && &credit_full;
    end
  end

endmodule
