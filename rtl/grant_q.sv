module grant_q
  import harq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        grant_valid,
  input  part_grant_t grant_data,

  output logic        head_valid,
  output part_grant_t head,
  output logic        queue_valid,
  output part_grant_t queue_grant,
  output part_grant_t in_grant,
  input  logic        pop,

  output logic        leave,
  output logic        empty
);

  // The input register is the fourth entry. It holds its grant while the
  // three entries behind it are full, which the top's credit of four allows.
  localparam int DEPTH = 3;

  logic        in_valid;
  logic        in_taken;

  part_grant_t [DEPTH-1:0] entry;
  logic [1:0]  count;
  logic [1:0]  count_after_pop;
  logic        push;

  // entry 0 is the head; the entries shift on a pop so that the head needs no read mux
  assign queue_valid = count != 2'd0;
  assign queue_grant = entry[0];
  assign head_valid = queue_valid || in_valid;
  assign head = queue_valid ? queue_grant : in_grant;
  assign empty = (count == 2'd0) && !in_valid;

  assign count_after_pop = (pop && count != 2'd0) ? count - 2'd1 : count;
  assign push = in_valid && !(pop && count == 2'd0) && count_after_pop != 2'(DEPTH);
  assign in_taken = push || (pop && count == 2'd0);

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (grant_valid) begin
      in_valid <= 1'b1;
    end else if (in_taken) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      in_grant <= grant_data;
    end
  end

  // queue
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_after_pop + {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (push && count_after_pop == 2'(i)) begin
        entry[i] <= in_grant;
      end else if (pop && count != 2'd0) begin
        entry[i] <= entry[i+1];
      end
    end
    if (push && count_after_pop == 2'(DEPTH - 1)) begin
      entry[DEPTH-1] <= in_grant;
    end
  end

  // credit back to the top, one pulse per grant that leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      leave <= 1'b0;
    end else begin
      leave <= pop;
    end
  end

endmodule
