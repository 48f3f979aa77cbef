// Two flops on the clock pin with a path between them, and a third behind two
// delay cells with no path to or from them, which check-clock must refuse for
// global skew alone
module tile (clk, d, q, d_late, q_late);
  input clk;
  input d;
  output q;
  input d_late;
  output q_late;
  wire middle;
  wire clock_1;
  wire clock_2;
  HB4xp67_ASAP7_75t_R delay_1 (.A(clk), .Y(clock_1));
  HB4xp67_ASAP7_75t_R delay_2 (.A(clock_1), .Y(clock_2));
  SDFHx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(middle));
  SDFHx1_ASAP7_75t_R capture (.CLK(clk), .D(middle), .SE(1'b0), .SI(1'b0), .QN(q));
  SDFHx1_ASAP7_75t_R late (.CLK(clock_2), .D(d_late), .SE(1'b0), .SI(1'b0), .QN(q_late));
endmodule
