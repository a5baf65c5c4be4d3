module registered (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;

  DFF u_in (.CLK(clk), .D(a), .Q(n1));
  BUF u_mid (.A(n1), .Y(n2));
  DFF u_out (.CLK(clk), .D(n2), .Q(y));
endmodule
