module desc_rmw_props (
  input logic        clk,
  input logic        rst,
  input logic        dec_full,
  input logic        dec_valid,
  input logic [31:0] dec_work,
  input logic [31:0] dec_held
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (rst);
  end

  // a decision's work lies wholly in held code blocks or includes code block 0
  always_comb begin
    if (started && dec_full)
      assert (dec_work[0] || (dec_work & ~dec_held) == 32'd0);
    if (started && dec_valid)
      assert (dec_full);
  end

endmodule

bind desc_rmw desc_rmw_props u_props (
  .clk       (clk),
  .rst       (rst),
  .dec_full  (dec_full),
  .dec_valid (dec_valid),
  .dec_work  (dec_work),
  .dec_held  (dec_held)
);
