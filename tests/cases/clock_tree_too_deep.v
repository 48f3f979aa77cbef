// A clock tree 12 delay cells deep to one flop and none to the other, which
// check-clock must refuse for insertion and for both skews
module tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire middle;
  wire clock_0;
  wire clock_1;
  wire clock_2;
  wire clock_3;
  wire clock_4;
  wire clock_5;
  wire clock_6;
  wire clock_7;
  wire clock_8;
  wire clock_9;
  wire clock_10;
  wire clock_11;
  wire clock_12;
  assign clock_0 = clk;
  HB4xp67_ASAP7_75t_R delay_1 (.A(clock_0), .Y(clock_1));
  HB4xp67_ASAP7_75t_R delay_2 (.A(clock_1), .Y(clock_2));
  HB4xp67_ASAP7_75t_R delay_3 (.A(clock_2), .Y(clock_3));
  HB4xp67_ASAP7_75t_R delay_4 (.A(clock_3), .Y(clock_4));
  HB4xp67_ASAP7_75t_R delay_5 (.A(clock_4), .Y(clock_5));
  HB4xp67_ASAP7_75t_R delay_6 (.A(clock_5), .Y(clock_6));
  HB4xp67_ASAP7_75t_R delay_7 (.A(clock_6), .Y(clock_7));
  HB4xp67_ASAP7_75t_R delay_8 (.A(clock_7), .Y(clock_8));
  HB4xp67_ASAP7_75t_R delay_9 (.A(clock_8), .Y(clock_9));
  HB4xp67_ASAP7_75t_R delay_10 (.A(clock_9), .Y(clock_10));
  HB4xp67_ASAP7_75t_R delay_11 (.A(clock_10), .Y(clock_11));
  HB4xp67_ASAP7_75t_R delay_12 (.A(clock_11), .Y(clock_12));
  SDFHx1_ASAP7_75t_R near (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(middle));
  SDFHx1_ASAP7_75t_R far (.CLK(clock_12), .D(middle), .SE(1'b0), .SI(1'b0), .QN(q));
endmodule
