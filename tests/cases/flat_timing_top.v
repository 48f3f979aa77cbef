// Eight copies of the bad tile, fed by one top flop through six delay
// cells. Each half of the path fits the period alone, the two together don't.
module array_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output [7:0] data_out;
  wire [6:0] chain;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(data_in), .QN(chain[0]));
  HB4xp67_ASAP7_75t_R delay_1 (.A(chain[0]), .Y(chain[1]));
  HB4xp67_ASAP7_75t_R delay_2 (.A(chain[1]), .Y(chain[2]));
  HB4xp67_ASAP7_75t_R delay_3 (.A(chain[2]), .Y(chain[3]));
  HB4xp67_ASAP7_75t_R delay_4 (.A(chain[3]), .Y(chain[4]));
  HB4xp67_ASAP7_75t_R delay_5 (.A(chain[4]), .Y(chain[5]));
  HB4xp67_ASAP7_75t_R delay_6 (.A(chain[5]), .Y(chain[6]));
  tile u_tile_0 (.clk(clk), .in_data(chain[6]), .out_data(data_out[0]));
  tile u_tile_1 (.clk(clk), .in_data(chain[6]), .out_data(data_out[1]));
  tile u_tile_2 (.clk(clk), .in_data(chain[6]), .out_data(data_out[2]));
  tile u_tile_3 (.clk(clk), .in_data(chain[6]), .out_data(data_out[3]));
  tile u_tile_4 (.clk(clk), .in_data(chain[6]), .out_data(data_out[4]));
  tile u_tile_5 (.clk(clk), .in_data(chain[6]), .out_data(data_out[5]));
  tile u_tile_6 (.clk(clk), .in_data(chain[6]), .out_data(data_out[6]));
  tile u_tile_7 (.clk(clk), .in_data(chain[6]), .out_data(data_out[7]));
endmodule
