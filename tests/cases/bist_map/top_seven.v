module harq_top (clk);
 input clk;

 harq_part u_part0 (.clk(clk));
 harq_part u_part1 (.clk(clk));
 harq_part u_part2 (.clk(clk));
 harq_part u_part3 (.clk(clk));
 harq_part u_part4 (.clk(clk));
 harq_part u_part5 (.clk(clk));
 harq_part u_part6 (.clk(clk));
endmodule
