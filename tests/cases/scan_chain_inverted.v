// Two scan chains of three flops, the second with an inverter before its
// output, which scan-shift must refuse
module scan_case (clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, b0, b1, b2;

  SDFHx1_ASAP7_75t_R first_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R first_1 (.CLK(clk), .D(d), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_R first_2 (.CLK(clk), .D(d), .SE(scan_en), .SI(a1), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_R second_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R second_1 (.CLK(clk), .D(d), .SE(scan_en), .SI(b0), .QN(b1));
  SDFHx1_ASAP7_75t_R second_2 (.CLK(clk), .D(d), .SE(scan_en), .SI(b1), .QN(b2));
  INVx1_ASAP7_75t_R flip (.A(b2), .Y(scan_out[1]));
endmodule
