module harq_top (clk,
    reg_clk,
    scan_en,
    d,
    scan_in,
    scan_out);
 input clk;
 input reg_clk;
 input scan_en;
 input [6:0] d;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire so0;
 wire so1;
 wire si1;
 wire part_clk;
 wire t_q0;
 wire t_q1;

 BUFx2_ASAP7_75t_R part_feed (.A(clk),
    .Y(part_clk));
 HB1xp67_ASAP7_75t_R input7 (.A(scan_in[1]),
    .Y(si1));
 harq_part u_part0 (.clk(part_clk),
    .scan_en(scan_en),
    .d({d[4],
    d[3],
    d[2],
    d[1],
    d[0]}),
    .scan_in({si1,
    scan_in[0]}),
    .scan_out({so1,
    so0}));
 BUFx2_ASAP7_75t_R output8 (.A(so0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output9 (.A(so1),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_c.s$_DFF_P_  (.CLK(clk),
    .QN(t_q0),
    .D(d[5]),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \u_reg.t$_DFF_P_  (.CLK(reg_clk),
    .QN(t_q1),
    .D(d[6]),
    .SE(scan_en),
    .SI(t_q0));
 BUFx2_ASAP7_75t_R output10 (.A(t_q1),
    .Y(scan_out[2]));
endmodule
