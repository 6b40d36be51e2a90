// ============================================================================
// scan_two_level.v : two-level scan netlist for the chain tracer
// ============================================================================
module case_slice (clk, scan_en, scan_in, scan_out, data_in, data_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data_in;
 output data_out;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 SDFHx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
 SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(n0), .SE(scan_en), .SI(n0), .QN(n1));
 BUFx2_ASAP7_75t_R buffer0 (.A(n1), .Y(n2));
 SDFHx1_ASAP7_75t_R third (.CLK(clk), .D(n0), .SE(scan_en), .SI(n2), .QN(data_out));
 assign scan_out[0] = data_out;
 BUFx2_ASAP7_75t_R buffer1 (.A(scan_in[1]), .Y(n3));
 SDFHx1_ASAP7_75t_R fourth (.CLK(clk), .D(n1), .SE(scan_en), .SI(n3), .QN(n4));
 INVx1_ASAP7_75t_R invert0 (.A(n4), .Y(n5));
 SDFHx1_ASAP7_75t_SL fifth (.CLK(clk), .D(n4), .SE(scan_en), .SI(n5), .QN(n6));
 BUFx2_ASAP7_75t_R buffer2 (.A(n6), .Y(scan_out[1]));
endmodule

module case_top (clk, scan_en, scan_in, scan_out, data_in, data_out);
 input clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input data_in;
 output [1:0] data_out;
 wire t0;
 wire t1;
 wire t2;
 wire t3;
 wire [1:0] b_out;
 SDFHx1_ASAP7_75t_R top0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(t0));
 case_slice u_slice0 (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[1], t0}), .scan_out(scan_out[1:0]),
    .data_in(t0), .data_out(data_out[0]));
 case_slice u_slice1 (.clk(clk), .scan_en(scan_en), .scan_in({1'b0, scan_in[2]}), .scan_out(b_out),
    .data_in(t0), .data_out(data_out[1]));
 BUFx2_ASAP7_75t_R out2 (.A(b_out[0]), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R top1 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[3]), .QN(t1));
 SDFHx1_ASAP7_75t_R top2 (.CLK(clk), .D(t1), .SE(scan_en), .SI(t1), .QN(t2));
 INVx2_ASAP7_75t_R out3 (.A(t2), .Y(t3));
 INVx2_ASAP7_75t_R out4 (.A(t3), .Y(scan_out[3]));
endmodule
