module top (clk, ta, tb, td, tsel, ty, tq, tw);
  input clk;
  input ta;
  input tb;
  input td;
  input [1:0] tsel;
  output ty;
  output tq;
  output tw;
  wire t1;
  wire t2;
  wire t3;
  wire t4;
  wire t5;
  wire t6;
  wire t7;

  BUF u_in (.A(ta), .Y(t1));
  part u_part (.clk(clk), .a(t1), .b(tb), .d(td), .sel({tsel[1], tsel[0]}), .y(t2), .q(tq), .l(t3), .m(t4), .g(t5),
    .w(t6));
  DFF u_port (.CLK(clk), .D(t6), .Q(t7));
  BUF u_out (.A(t2), .Y(ty));
  BUF u_w (.A(t7), .Y(tw));
endmodule
