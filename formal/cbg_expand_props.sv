module cbg_expand_props (
  input logic        dec_valid,
  input logic [31:0] dec_work,
  input logic [31:0] dec_held,
  input logic [63:0] dec_first
);

  // what the descriptor pipeline guarantees at its decision outputs
  always_comb begin
    if (dec_valid)
      assume (dec_work[0] || (dec_work & ~dec_held) == 32'd0);
  end

  // the first code block of a decision is held, or is code block 0
  always_comb begin
    if (dec_valid)
      assert (dec_first[63:33] == 31'd0);
  end

endmodule

bind cbg_expand cbg_expand_props u_props (
  .dec_valid (dec_valid),
  .dec_work  (dec_work),
  .dec_held  (dec_held),
  .dec_first (dec_first)
);
