module cbg_expand (
  input  logic             clk,
  input  logic             rst,

  input  logic             dec_valid,
  output logic             dec_ready,
  input  logic [3:0]       dec_slot,
  input  logic [2:0]       dec_cbg,
  input  logic [1:0]       dec_gen,
  input  logic             dec_combine,
  input  logic [31:0]      dec_work,
  input  logic [31:0]      dec_held,
  input  logic [9:0]       dec_charge_full,
  input  logic [9:0]       dec_charge_incr,
  input  logic [23:0]      dec_sb_base,
  input  logic [3:0]       dec_cb_shift,

  output logic             tok_valid,
  input  logic             tok_ready,
  output harq_pkg::token_t tok,

  output logic             busy
);

  // decision being expanded
  logic [3:0]  slot_q;
  logic [2:0]  cbg_q;
  logic [1:0]  gen_q;
  logic        combine_q;
  logic [9:0]  charge_full_q;
  logic [9:0]  charge_incr_q;
  logic [23:0] sb_base_q;
  logic [3:0]  cb_shift_q;

  // Code blocks whose buffers are held go first, in the low half of the
  // order, so that a job charged in full never stands at a head buffer ahead
  // of a held one of its CBG that could free the budget. The code block after
  // the one in the token register is found a cycle ahead, so only the first
  // token of a decision pays for the search.
  logic        next_valid_q;
  logic [5:0]  next_place_q;
  logic [19:0] next_offset_q;
  logic [63:2] rest_q;

  logic advance;
  logic load;

  assign advance = !tok_valid || tok_ready;
  assign dec_ready = advance && !next_valid_q;
  assign load = dec_valid && dec_ready;
  assign busy = tok_valid || next_valid_q;

  // first and second code blocks of a new decision
  logic [63:0] dec_order;
  logic [63:0] dec_first;
  logic [63:0] dec_rest;
  logic [63:0] dec_second;
  logic [5:0]  dec_first_place;
  logic [5:0]  dec_second_place;
  logic [23:0] dec_sb_addr;

  assign dec_order = {dec_work & ~dec_held, dec_work & dec_held};

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 64; i++) begin
      dec_first[i] = dec_order[i] && !seen;
      seen = seen || dec_order[i];
    end
  end

  assign dec_rest = dec_order & ~dec_first;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 64; i++) begin
      dec_second[i] = dec_rest[i] && !seen;
      seen = seen || dec_rest[i];
    end
  end

  always_comb begin
    dec_first_place = 6'd0;
    dec_second_place = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (dec_first[i])
        dec_first_place = dec_first_place | 6'(i);
      if (dec_second[i])
        dec_second_place = dec_second_place | 6'(i);
    end
  end

  assign dec_sb_addr = dec_sb_base + {4'd0, 20'(dec_first_place[4:0]) << dec_cb_shift};

  // following code block of a decision already held
  logic [63:2] rest_first;
  logic [5:0]  rest_first_place;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 2; i < 64; i++) begin
      rest_first[i] = rest_q[i] && !seen;
      seen = seen || rest_q[i];
    end
  end

  always_comb begin
    rest_first_place = 6'd0;
    for (int i = 2; i < 64; i++) begin
      if (rest_first[i])
        rest_first_place = rest_first_place | 6'(i);
    end
  end

  // token register, sharing the decision's fields with the lookahead
  logic [5:0]  tok_place_q;
  logic [23:0] tok_sb_addr_q;

  always_ff @(posedge clk) begin
    if (rst)
      tok_valid <= 1'b0;
    else if (load)
      tok_valid <= |dec_work;
    else if (advance)
      tok_valid <= next_valid_q;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      tok_place_q <= dec_first_place;
      tok_sb_addr_q <= dec_sb_addr;
    end else if (advance) begin
      tok_place_q <= next_place_q;
      tok_sb_addr_q <= sb_base_q + {4'd0, next_offset_q};
    end
  end

  assign tok.slot = slot_q;
  assign tok.cbg = cbg_q;
  assign tok.cb = tok_place_q[4:0];
  assign tok.gen = gen_q;
  assign tok.combine = combine_q;
  assign tok.held = !tok_place_q[5];
  assign tok.charge = tok_place_q[5] ? charge_full_q : charge_incr_q;
  assign tok.sb_addr = tok_sb_addr_q;

  // lookahead
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid_q <= 1'b0;
      rest_q <= 62'd0;
    end else if (load) begin
      next_valid_q <= |dec_rest;
      rest_q <= dec_rest[63:2] & ~dec_second[63:2];
    end else if (advance) begin
      next_valid_q <= |rest_q;
      rest_q <= rest_q & ~rest_first;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      next_place_q <= dec_second_place;
      next_offset_q <= 20'(dec_second_place[4:0]) << dec_cb_shift;
    end else if (advance) begin
      next_place_q <= rest_first_place;
      next_offset_q <= 20'(rest_first_place[4:0]) << cb_shift_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot_q <= dec_slot;
      cbg_q <= dec_cbg;
      gen_q <= dec_gen;
      combine_q <= dec_combine;
      charge_full_q <= dec_charge_full;
      charge_incr_q <= dec_charge_incr;
      sb_base_q <= dec_sb_base;
      cb_shift_q <= dec_cb_shift;
    end
  end

endmodule
