// Two flops on branches that part at the clock pin, four and five cells deep,
// with a path from the shallow one to the deep one. Without derates they lie
// within 100 ps of each other, but at the hold check the 5% derates on both
// branches, which share no cell for CRPR to remove, take the pair over 100 ps,
// so check-clock must refuse for path skew alone.
module tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire middle;
  wire launch_clock_1;
  wire launch_clock_2;
  wire launch_clock_3;
  wire launch_clock_4;
  wire capture_clock_1;
  wire capture_clock_2;
  wire capture_clock_3;
  wire capture_clock_4;
  wire capture_clock_5;
  HB4xp67_ASAP7_75t_R launch_delay_1 (.A(clk), .Y(launch_clock_1));
  HB4xp67_ASAP7_75t_R launch_delay_2 (.A(launch_clock_1), .Y(launch_clock_2));
  BUFx2_ASAP7_75t_R launch_delay_3 (.A(launch_clock_2), .Y(launch_clock_3));
  BUFx2_ASAP7_75t_R launch_delay_4 (.A(launch_clock_3), .Y(launch_clock_4));
  HB4xp67_ASAP7_75t_R capture_delay_1 (.A(clk), .Y(capture_clock_1));
  HB4xp67_ASAP7_75t_R capture_delay_2 (.A(capture_clock_1), .Y(capture_clock_2));
  HB4xp67_ASAP7_75t_R capture_delay_3 (.A(capture_clock_2), .Y(capture_clock_3));
  BUFx2_ASAP7_75t_R capture_delay_4 (.A(capture_clock_3), .Y(capture_clock_4));
  BUFx2_ASAP7_75t_R capture_delay_5 (.A(capture_clock_4), .Y(capture_clock_5));
  SDFHx1_ASAP7_75t_R launch (.CLK(launch_clock_4), .D(d), .SE(1'b0), .SI(1'b0), .QN(middle));
  SDFHx1_ASAP7_75t_R capture (.CLK(capture_clock_5), .D(middle), .SE(1'b0), .SI(1'b0), .QN(q));
endmodule
