module part (clk, a, b, d, sel, y, q, l, m, g, w);
  input clk;
  input a;
  input b;
  input d;
  input [1:0] sel;
  output y;
  output q;
  output l;
  output m;
  output g;
  output w;
  wire n1;
  wire n2;
  wire n3;

  BUF u_buf (.A(b), .Y(n1));
  AND2 u_and (.A(a), .B(n1), .Y(y));
  DFF u_reg (.CLK(clk), .D(d), .Q(n2));
  BUF u_out (.A(n2), .Y(q));
  LATCH u_latch (.CLK(clk), .D(d), .Q(l));
  RAM u_ram (.clk(clk), .addr(sel[0]), .rd(m));
  GATE u_gate (.CLK(clk), .ENA(d), .GCLK(n3));
  BUF u_clock_out (.A(n3), .Y(g));
  assign w = sel[1];
endmodule
