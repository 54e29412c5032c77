module oeiras_iommu (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire \scan_in[0]_inner ;
 wire \scan_out[0]_outer ;
 wire head_q;
 wire middle_q;
 wire middle_in;
 wire tail_q;
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(\scan_in[0]_inner ));
 SDFHx1_ASAP7_75t_L \u_a.head[0]$_DFF_P_  (.CLK(core_clk),
    .QN(head_q),
    .D(head_q),
    .SE(scan_en),
    .SI(\scan_in[0]_inner ));
 INVx1_ASAP7_75t_R hold1 (.A(head_q),
    .Y(middle_in));
 SDFHx1_ASAP7_75t_L \u_a.middle[1]$_DFF_P_  (.CLK(core_clk),
    .QN(middle_q),
    .D(head_q),
    .SE(scan_en),
    .SI(middle_in));
 SDFHx1_ASAP7_75t_L u_b_tail (.CLK(core_clk),
    .QN(tail_q),
    .D(middle_q),
    .SE(scan_en),
    .SI(middle_q));
 BUFx2_ASAP7_75t_R output1 (.A(tail_q),
    .Y(\scan_out[0]_outer ));
 assign scan_out[0] = \scan_out[0]_outer ;
endmodule
