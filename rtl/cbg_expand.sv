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
  logic [31:2] held_q;

  // The code block after the one in the token register is found a cycle
  // ahead, so only the first token of a decision pays for the search.
  logic        next_valid_q;
  logic [4:0]  next_cb_q;
  logic        next_held_q;
  logic [19:0] next_offset_q;
  logic [31:2] rest_q;

  logic advance;
  logic load;

  assign advance = !tok_valid || tok_ready;
  assign dec_ready = advance && !next_valid_q;
  assign load = dec_valid && dec_ready;
  assign busy = tok_valid || next_valid_q;

  // first and second code blocks of a new decision
  logic [31:0] dec_first;
  logic [31:0] dec_rest;
  logic [31:0] dec_second;
  logic [4:0]  dec_first_cb;
  logic [4:0]  dec_second_cb;
  logic [23:0] dec_sb_addr;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 32; i++) begin
      dec_first[i] = dec_work[i] && !seen;
      seen = seen || dec_work[i];
    end
  end

  assign dec_rest = dec_work & ~dec_first;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 32; i++) begin
      dec_second[i] = dec_rest[i] && !seen;
      seen = seen || dec_rest[i];
    end
  end

  always_comb begin
    dec_first_cb = 5'd0;
    dec_second_cb = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (dec_first[i])
        dec_first_cb = dec_first_cb | 5'(i);
      if (dec_second[i])
        dec_second_cb = dec_second_cb | 5'(i);
    end
  end

  assign dec_sb_addr = dec_sb_base + {4'd0, 20'(dec_first_cb) << dec_cb_shift};

  // following code block of a decision already held
  logic [31:2] rest_first;
  logic [4:0]  rest_first_cb;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 2; i < 32; i++) begin
      rest_first[i] = rest_q[i] && !seen;
      seen = seen || rest_q[i];
    end
  end

  always_comb begin
    rest_first_cb = 5'd0;
    for (int i = 2; i < 32; i++) begin
      if (rest_first[i])
        rest_first_cb = rest_first_cb | 5'(i);
    end
  end

  // token register, sharing the decision's fields with the lookahead
  logic [4:0]  tok_cb_q;
  logic [9:0]  tok_charge_q;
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
      tok_cb_q <= dec_first_cb;
      tok_charge_q <= |(dec_first & dec_held) ? dec_charge_incr : dec_charge_full;
      tok_sb_addr_q <= dec_sb_addr;
    end else if (advance) begin
      tok_cb_q <= next_cb_q;
      tok_charge_q <= next_held_q ? charge_incr_q : charge_full_q;
      tok_sb_addr_q <= sb_base_q + {4'd0, next_offset_q};
    end
  end

  assign tok.slot = slot_q;
  assign tok.cbg = cbg_q;
  assign tok.cb = tok_cb_q;
  assign tok.gen = gen_q;
  assign tok.combine = combine_q;
  assign tok.charge = tok_charge_q;
  assign tok.sb_addr = tok_sb_addr_q;

  // lookahead
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid_q <= 1'b0;
      rest_q <= 30'd0;
    end else if (load) begin
      next_valid_q <= |dec_rest;
      rest_q <= dec_rest[31:2] & ~dec_second[31:2];
    end else if (advance) begin
      next_valid_q <= |rest_q;
      rest_q <= rest_q & ~rest_first;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      next_cb_q <= dec_second_cb;
      next_held_q <= |(dec_second & dec_held);
      next_offset_q <= 20'(dec_second_cb) << dec_cb_shift;
    end else if (advance) begin
      next_cb_q <= rest_first_cb;
      next_held_q <= |(rest_first & held_q);
      next_offset_q <= 20'(rest_first_cb) << cb_shift_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_q <= dec_held[31:2];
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
