// A tile whose input passes six delay cells to its first flop, which
// flat timing must refuse together with the top's six ahead of it
module tile (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;
  wire [6:0] chain;
  wire held;
  assign chain[0] = in_data;
  HB4xp67_ASAP7_75t_R delay_1 (.A(chain[0]), .Y(chain[1]));
  HB4xp67_ASAP7_75t_R delay_2 (.A(chain[1]), .Y(chain[2]));
  HB4xp67_ASAP7_75t_R delay_3 (.A(chain[2]), .Y(chain[3]));
  HB4xp67_ASAP7_75t_R delay_4 (.A(chain[3]), .Y(chain[4]));
  HB4xp67_ASAP7_75t_R delay_5 (.A(chain[4]), .Y(chain[5]));
  HB4xp67_ASAP7_75t_R delay_6 (.A(chain[5]), .Y(chain[6]));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(chain[6]), .QN(held));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(held), .QN(out_data));
endmodule
