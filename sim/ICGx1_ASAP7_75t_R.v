module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  // transparent while CLK is low
  /* verilator lint_off LATCH */
  always @* begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable;

endmodule
