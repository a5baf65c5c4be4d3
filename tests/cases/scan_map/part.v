module harq_part (clk,
    scan_en,
    d,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [4:0] d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n_si0;
 wire n_q0;
 wire n_q1;
 wire n_q2;
 wire n_q2b;
 wire n_q3;
 wire n_q4;
 wire n_clk;
 wire n_gclk;

 HB1xp67_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(n_si0));
 BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(n_clk));
 ICGx1_ASAP7_75t_R clk_gate (.CLK(n_clk),
    .ENA(d[0]),
    .SE(scan_en),
    .GCLK(n_gclk));
 SDFHx1_ASAP7_75t_R \u_a.q[0]$_DFF_P_  (.CLK(n_clk),
    .QN(n_q0),
    .D(d[0]),
    .SE(scan_en),
    .SI(n_si0));
 SDFHx1_ASAP7_75t_R \u_a.q[1]$_DFF_P_  (.CLK(n_clk),
    .QN(n_q1),
    .D(d[1]),
    .SE(scan_en),
    .SI(n_q0));
 BUFx2_ASAP7_75t_R output1 (.A(n_q1),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_b.r[0]$_DFFE_PP_  (.CLK(n_gclk),
    .QN(n_q2),
    .D(d[2]),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R scan_inv (.A(n_q2),
    .Y(n_q2b));
 SDFHx1_ASAP7_75t_R \u_b.r[1]$_DFFE_PP_  (.CLK(n_gclk),
    .QN(n_q3),
    .D(d[3]),
    .SE(scan_en),
    .SI(n_q2b));
 SDFHx1_ASAP7_75t_R \u_b.r[2]$_DFFE_PP_  (.CLK(n_gclk),
    .QN(n_q4),
    .D(d[4]),
    .SE(scan_en),
    .SI(n_q3));
 BUFx2_ASAP7_75t_R output2 (.A(n_q4),
    .Y(scan_out[1]));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
