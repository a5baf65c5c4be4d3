module grant_q
  import harq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic [15:0] now,
  input  logic [15:0] cutoff_lead,

  input  logic        grant_valid,
  input  part_grant_t grant_data,

  output logic        head_valid,
  output part_grant_t head,
  output logic        queue_valid,
  output part_grant_t queue_grant,
  output part_grant_t in_grant,
  output logic        head_late,
  input  logic        pop,

  // oldest late grant, wherever it stands
  input  logic        late_room,
  output logic        late_take,
  output part_grant_t late_grant,
  output logic        late_behind,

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
  logic [1:0]  count_after_take;
  logic        push;

  // entry 0 is the head; the entries shift on a pop so that the head needs no read mux
  assign queue_valid = count != 2'd0;
  assign queue_grant = entry[0];
  assign head_valid = queue_valid || in_valid;
  assign head = queue_valid ? queue_grant : in_grant;
  assign empty = (count == 2'd0) && !in_valid;

  // positions in age order: the entries, then the input register
  part_grant_t [3:0] position;
  logic [3:0]        position_valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      position[i] = entry[i];
      position_valid[i] = count > 2'(i);
    end
    position[3] = in_grant;
    position_valid[3] = in_valid;
  end

  // cut-off reached, kept one cycle with each grant as it moves
  logic [3:0] reach;
  logic [3:0] mark;
  logic [3:0] late;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      reach[i] = run && position_valid[i] && reached(now, position[i].deadline - cutoff_lead);
    end
  end

  assign late = mark & position_valid;
  assign head_late = queue_valid ? late[0] : late[3];

  // oldest late grant, and whether an older grant of its transport block stands ahead of it
  logic [1:0] late_index;
  logic       late_any;
  logic [3:0] same_ahead;

  always_comb begin
    late_any = 1'b0;
    late_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (late[i]) begin
        late_any = 1'b1;
        late_index = 2'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      same_ahead[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (position_valid[j] && position[j].process == position[i].process && position[j].tb == position[i].tb) begin
          same_ahead[i] = 1'b1;
        end
      end
    end
  end

  assign late_take = late_any && late_room;
  assign late_grant = position[late_index];
  assign late_behind = same_ahead[late_index];

  // One grant leaves a cycle: a late one, or else the head when it starts.
  logic       take;
  logic [1:0] take_index;
  logic       take_entry;

  assign take = late_take || pop;
  assign take_index = late_take ? late_index : (queue_valid ? 2'd0 : 2'd3);
  assign take_entry = take && take_index != 2'd3;
  assign in_taken = take && take_index == 2'd3;

  assign count_after_take = take_entry ? count - 2'd1 : count;
  assign push = in_valid && !in_taken && count_after_take != 2'(DEPTH);

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (grant_valid) begin
      in_valid <= 1'b1;
    end else if (in_taken || push) begin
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
      count <= count_after_take + {1'b0, push};
    end
  end

  logic [DEPTH-1:0] shift;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shift[i] = take_entry && take_index <= 2'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (push && count_after_take == 2'(i)) begin
        entry[i] <= in_grant;
      end else if (shift[i]) begin
        entry[i] <= entry[i+1];
      end
    end
    if (push && count_after_take == 2'(DEPTH - 1)) begin
      entry[DEPTH-1] <= in_grant;
    end
  end

  // marks move with their grants
  always_ff @(posedge clk) begin
    if (rst) begin
      mark <= '0;
    end else begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        if (push && count_after_take == 2'(i)) begin
          mark[i] <= reach[3];
        end else if (shift[i]) begin
          mark[i] <= reach[i+1];
        end else begin
          mark[i] <= reach[i];
        end
      end
      if (push && count_after_take == 2'(DEPTH - 1)) begin
        mark[DEPTH-1] <= reach[3];
      end else begin
        mark[DEPTH-1] <= reach[DEPTH-1] && !shift[DEPTH-1];
      end
      mark[3] <= reach[3] && !grant_valid && !in_taken && !push;
    end
  end

  // credit back to the top, one pulse per grant that leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      leave <= 1'b0;
    end else begin
      leave <= take;
    end
  end

endmodule
