// Output port of a dynamic message header at this tile, one-hot N E S W local
module dyn_route_compute
  import trumpeter_pkg::*;
(
  input  logic [1:0]  tile_x,
  input  logic        tile_y,
  input  logic [31:0] header,
  output logic [4:0]  port
);

  logic [1:0] kind;
  logic [1:0] target_x;
  logic       target_y;
  logic       go_east;
  logic       go_west;
  logic       change_row;
  logic       arrived;
  logic       array_east;
  logic       array_west;

  assign kind = header[HDR_KIND_MSB:HDR_KIND_LSB];
  assign target_y = header[HDR_Y];

  // Column first, the array edges sitting at columns 0 and 3
  always_comb begin
    case (kind)
      DEST_WEST: target_x = 2'd0;
      DEST_EAST: target_x = 2'(COLUMNS - 1);
      default: target_x = header[HDR_X_MSB:HDR_X_LSB];
    endcase
  end

  assign go_east = target_x > tile_x;
  assign go_west = target_x < tile_x;
  assign change_row = !go_east && !go_west && target_y != tile_y;
  assign arrived = !go_east && !go_west && target_y == tile_y;

  // Array directions, which row 1 sees turned by 180 degrees
  assign array_east = go_east || (arrived && kind == DEST_EAST);
  assign array_west = go_west || (arrived && kind == DEST_WEST);

  assign port[0] = arrived && kind == DEST_BANK;
  assign port[1] = tile_y ? array_west : array_east;
  assign port[2] = change_row;
  assign port[3] = tile_y ? array_east : array_west;
  assign port[4] = arrived && kind == DEST_TILE;

endmodule
