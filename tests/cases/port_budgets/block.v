module block (clk,
    rst,
    data_in,
    data_out,
    test_mode);
 input clk;
 input rst;
 input [3:0] data_in;
 output [1:0] data_out;
 input test_mode;

 wire _0_;
endmodule
