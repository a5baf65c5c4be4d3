module harq_part (clk);
 input clk;

 fakeram_256x64 \u_mem_desc.u_ram  (.clk(clk));
 fakeregfile_64x64 \u_mem_jobq.u_regfile  (.rclk(clk),
    .wclk(clk));
 fakeram7_256x32 \u_mem_result.u_ram  (.clk(clk));
endmodule
