// Array top: eight hardened tiles, their data and code banks with the bank
// arbiters, stream engines and refill engines, memory BIST, the register port
// and the boundary relays of the array's W and E edge links
module array_top
  import trumpeter_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // register port
  input  logic         rp_clk,
  input  logic         rp_rst_n,
  input  logic         rp_req,
  input  logic         rp_we,
  input  logic [15:0]  rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,
  output logic         rp_err,

  // array edge links by row, "in" toward the array
  input  logic [31:0]  w0_sn_in_data,
  input  logic         w0_sn_in_valid,
  output logic         w0_sn_in_credit,
  output logic [31:0]  w0_sn_out_data,
  output logic         w0_sn_out_valid,
  input  logic         w0_sn_out_credit,
  input  logic [31:0]  w0_dn_in_data,
  input  logic         w0_dn_in_valid,
  output logic         w0_dn_in_credit,
  output logic [31:0]  w0_dn_out_data,
  output logic         w0_dn_out_valid,
  input  logic         w0_dn_out_credit,
  input  logic [31:0]  w1_sn_in_data,
  input  logic         w1_sn_in_valid,
  output logic         w1_sn_in_credit,
  output logic [31:0]  w1_sn_out_data,
  output logic         w1_sn_out_valid,
  input  logic         w1_sn_out_credit,
  input  logic [31:0]  w1_dn_in_data,
  input  logic         w1_dn_in_valid,
  output logic         w1_dn_in_credit,
  output logic [31:0]  w1_dn_out_data,
  output logic         w1_dn_out_valid,
  input  logic         w1_dn_out_credit,
  input  logic [31:0]  e0_sn_in_data,
  input  logic         e0_sn_in_valid,
  output logic         e0_sn_in_credit,
  output logic [31:0]  e0_sn_out_data,
  output logic         e0_sn_out_valid,
  input  logic         e0_sn_out_credit,
  input  logic [31:0]  e0_dn_in_data,
  input  logic         e0_dn_in_valid,
  output logic         e0_dn_in_credit,
  output logic [31:0]  e0_dn_out_data,
  output logic         e0_dn_out_valid,
  input  logic         e0_dn_out_credit,
  input  logic [31:0]  e1_sn_in_data,
  input  logic         e1_sn_in_valid,
  output logic         e1_sn_in_credit,
  output logic [31:0]  e1_sn_out_data,
  output logic         e1_sn_out_valid,
  input  logic         e1_sn_out_credit,
  input  logic [31:0]  e1_dn_in_data,
  input  logic         e1_dn_in_valid,
  output logic         e1_dn_in_credit,
  output logic [31:0]  e1_dn_out_data,
  output logic         e1_dn_out_valid,
  input  logic         e1_dn_out_credit,
  output logic         w0_rst_n,
  output logic         w1_rst_n,
  output logic         e0_rst_n,
  output logic         e1_rst_n,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [64:0]  scan_in,
  output logic [64:0]  scan_out,
  input  logic         bist_mode,
  output logic         bist_done,
  output logic         bist_fail
);

  // Link signals of every tile edge, by tile, edge (N, E, S, W) and network
  // (static, dynamic); "in" and "out" are as the tile sees them
  logic [31:0] tile_in_data [TILES][4][2];
  logic        tile_in_valid [TILES][4][2];
  logic        tile_in_credit [TILES][4][2];
  logic [31:0] tile_out_data [TILES][4][2];
  logic        tile_out_valid [TILES][4][2];
  logic        tile_out_credit [TILES][4][2];

  logic [7:0]  tile_running;
  logic [7:0]  tile_fault;

  // ------------------------------------------------------------------
  // Resets

  logic rst_n_sync;
  logic rst;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_async_n(rst_n),
    .rst_sync_n (rst_n_sync)
  );

  // The tiles register rst_n_sync once at their entry, and so do the top's
  // own units and the outside link logic, so all leave reset in one cycle
  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
    w0_rst_n <= rst_n_sync;
    w1_rst_n <= rst_n_sync;
    e0_rst_n <= rst_n_sync;
    e1_rst_n <= rst_n_sync;
  end

  logic bist_active;
  logic bist_hold;

  sync_2ff u_bist_sync (
    .clk(clk),
    .rst(rst),
    .d  (bist_mode),
    .q  (bist_active)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Tiles

  tile u_tile_0 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .n_sn_in_data   (tile_in_data[0][0][0]),
    .n_sn_in_valid  (tile_in_valid[0][0][0]),
    .n_sn_in_credit (tile_in_credit[0][0][0]),
    .n_sn_out_data  (tile_out_data[0][0][0]),
    .n_sn_out_valid (tile_out_valid[0][0][0]),
    .n_sn_out_credit(tile_out_credit[0][0][0]),
    .n_dn_in_data   (tile_in_data[0][0][1]),
    .n_dn_in_valid  (tile_in_valid[0][0][1]),
    .n_dn_in_credit (tile_in_credit[0][0][1]),
    .n_dn_out_data  (tile_out_data[0][0][1]),
    .n_dn_out_valid (tile_out_valid[0][0][1]),
    .n_dn_out_credit(tile_out_credit[0][0][1]),
    .e_sn_in_data   (tile_in_data[0][1][0]),
    .e_sn_in_valid  (tile_in_valid[0][1][0]),
    .e_sn_in_credit (tile_in_credit[0][1][0]),
    .e_sn_out_data  (tile_out_data[0][1][0]),
    .e_sn_out_valid (tile_out_valid[0][1][0]),
    .e_sn_out_credit(tile_out_credit[0][1][0]),
    .e_dn_in_data   (tile_in_data[0][1][1]),
    .e_dn_in_valid  (tile_in_valid[0][1][1]),
    .e_dn_in_credit (tile_in_credit[0][1][1]),
    .e_dn_out_data  (tile_out_data[0][1][1]),
    .e_dn_out_valid (tile_out_valid[0][1][1]),
    .e_dn_out_credit(tile_out_credit[0][1][1]),
    .s_sn_in_data   (tile_in_data[0][2][0]),
    .s_sn_in_valid  (tile_in_valid[0][2][0]),
    .s_sn_in_credit (tile_in_credit[0][2][0]),
    .s_sn_out_data  (tile_out_data[0][2][0]),
    .s_sn_out_valid (tile_out_valid[0][2][0]),
    .s_sn_out_credit(tile_out_credit[0][2][0]),
    .s_dn_in_data   (tile_in_data[0][2][1]),
    .s_dn_in_valid  (tile_in_valid[0][2][1]),
    .s_dn_in_credit (tile_in_credit[0][2][1]),
    .s_dn_out_data  (tile_out_data[0][2][1]),
    .s_dn_out_valid (tile_out_valid[0][2][1]),
    .s_dn_out_credit(tile_out_credit[0][2][1]),
    .w_sn_in_data   (tile_in_data[0][3][0]),
    .w_sn_in_valid  (tile_in_valid[0][3][0]),
    .w_sn_in_credit (tile_in_credit[0][3][0]),
    .w_sn_out_data  (tile_out_data[0][3][0]),
    .w_sn_out_valid (tile_out_valid[0][3][0]),
    .w_sn_out_credit(tile_out_credit[0][3][0]),
    .w_dn_in_data   (tile_in_data[0][3][1]),
    .w_dn_in_valid  (tile_in_valid[0][3][1]),
    .w_dn_in_credit (tile_in_credit[0][3][1]),
    .w_dn_out_data  (tile_out_data[0][3][1]),
    .w_dn_out_valid (tile_out_valid[0][3][1]),
    .w_dn_out_credit(tile_out_credit[0][3][1]),
    .tile_x         (2'd0),
    .tile_y         (1'b0),
    .ctl_running    (tile_running[0]),
    .ctl_fault      (tile_fault[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  tile u_tile_1 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .n_sn_in_data   (tile_in_data[1][0][0]),
    .n_sn_in_valid  (tile_in_valid[1][0][0]),
    .n_sn_in_credit (tile_in_credit[1][0][0]),
    .n_sn_out_data  (tile_out_data[1][0][0]),
    .n_sn_out_valid (tile_out_valid[1][0][0]),
    .n_sn_out_credit(tile_out_credit[1][0][0]),
    .n_dn_in_data   (tile_in_data[1][0][1]),
    .n_dn_in_valid  (tile_in_valid[1][0][1]),
    .n_dn_in_credit (tile_in_credit[1][0][1]),
    .n_dn_out_data  (tile_out_data[1][0][1]),
    .n_dn_out_valid (tile_out_valid[1][0][1]),
    .n_dn_out_credit(tile_out_credit[1][0][1]),
    .e_sn_in_data   (tile_in_data[1][1][0]),
    .e_sn_in_valid  (tile_in_valid[1][1][0]),
    .e_sn_in_credit (tile_in_credit[1][1][0]),
    .e_sn_out_data  (tile_out_data[1][1][0]),
    .e_sn_out_valid (tile_out_valid[1][1][0]),
    .e_sn_out_credit(tile_out_credit[1][1][0]),
    .e_dn_in_data   (tile_in_data[1][1][1]),
    .e_dn_in_valid  (tile_in_valid[1][1][1]),
    .e_dn_in_credit (tile_in_credit[1][1][1]),
    .e_dn_out_data  (tile_out_data[1][1][1]),
    .e_dn_out_valid (tile_out_valid[1][1][1]),
    .e_dn_out_credit(tile_out_credit[1][1][1]),
    .s_sn_in_data   (tile_in_data[1][2][0]),
    .s_sn_in_valid  (tile_in_valid[1][2][0]),
    .s_sn_in_credit (tile_in_credit[1][2][0]),
    .s_sn_out_data  (tile_out_data[1][2][0]),
    .s_sn_out_valid (tile_out_valid[1][2][0]),
    .s_sn_out_credit(tile_out_credit[1][2][0]),
    .s_dn_in_data   (tile_in_data[1][2][1]),
    .s_dn_in_valid  (tile_in_valid[1][2][1]),
    .s_dn_in_credit (tile_in_credit[1][2][1]),
    .s_dn_out_data  (tile_out_data[1][2][1]),
    .s_dn_out_valid (tile_out_valid[1][2][1]),
    .s_dn_out_credit(tile_out_credit[1][2][1]),
    .w_sn_in_data   (tile_in_data[1][3][0]),
    .w_sn_in_valid  (tile_in_valid[1][3][0]),
    .w_sn_in_credit (tile_in_credit[1][3][0]),
    .w_sn_out_data  (tile_out_data[1][3][0]),
    .w_sn_out_valid (tile_out_valid[1][3][0]),
    .w_sn_out_credit(tile_out_credit[1][3][0]),
    .w_dn_in_data   (tile_in_data[1][3][1]),
    .w_dn_in_valid  (tile_in_valid[1][3][1]),
    .w_dn_in_credit (tile_in_credit[1][3][1]),
    .w_dn_out_data  (tile_out_data[1][3][1]),
    .w_dn_out_valid (tile_out_valid[1][3][1]),
    .w_dn_out_credit(tile_out_credit[1][3][1]),
    .tile_x         (2'd1),
    .tile_y         (1'b0),
    .ctl_running    (tile_running[1]),
    .ctl_fault      (tile_fault[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  tile u_tile_2 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .n_sn_in_data   (tile_in_data[2][0][0]),
    .n_sn_in_valid  (tile_in_valid[2][0][0]),
    .n_sn_in_credit (tile_in_credit[2][0][0]),
    .n_sn_out_data  (tile_out_data[2][0][0]),
    .n_sn_out_valid (tile_out_valid[2][0][0]),
    .n_sn_out_credit(tile_out_credit[2][0][0]),
    .n_dn_in_data   (tile_in_data[2][0][1]),
    .n_dn_in_valid  (tile_in_valid[2][0][1]),
    .n_dn_in_credit (tile_in_credit[2][0][1]),
    .n_dn_out_data  (tile_out_data[2][0][1]),
    .n_dn_out_valid (tile_out_valid[2][0][1]),
    .n_dn_out_credit(tile_out_credit[2][0][1]),
    .e_sn_in_data   (tile_in_data[2][1][0]),
    .e_sn_in_valid  (tile_in_valid[2][1][0]),
    .e_sn_in_credit (tile_in_credit[2][1][0]),
    .e_sn_out_data  (tile_out_data[2][1][0]),
    .e_sn_out_valid (tile_out_valid[2][1][0]),
    .e_sn_out_credit(tile_out_credit[2][1][0]),
    .e_dn_in_data   (tile_in_data[2][1][1]),
    .e_dn_in_valid  (tile_in_valid[2][1][1]),
    .e_dn_in_credit (tile_in_credit[2][1][1]),
    .e_dn_out_data  (tile_out_data[2][1][1]),
    .e_dn_out_valid (tile_out_valid[2][1][1]),
    .e_dn_out_credit(tile_out_credit[2][1][1]),
    .s_sn_in_data   (tile_in_data[2][2][0]),
    .s_sn_in_valid  (tile_in_valid[2][2][0]),
    .s_sn_in_credit (tile_in_credit[2][2][0]),
    .s_sn_out_data  (tile_out_data[2][2][0]),
    .s_sn_out_valid (tile_out_valid[2][2][0]),
    .s_sn_out_credit(tile_out_credit[2][2][0]),
    .s_dn_in_data   (tile_in_data[2][2][1]),
    .s_dn_in_valid  (tile_in_valid[2][2][1]),
    .s_dn_in_credit (tile_in_credit[2][2][1]),
    .s_dn_out_data  (tile_out_data[2][2][1]),
    .s_dn_out_valid (tile_out_valid[2][2][1]),
    .s_dn_out_credit(tile_out_credit[2][2][1]),
    .w_sn_in_data   (tile_in_data[2][3][0]),
    .w_sn_in_valid  (tile_in_valid[2][3][0]),
    .w_sn_in_credit (tile_in_credit[2][3][0]),
    .w_sn_out_data  (tile_out_data[2][3][0]),
    .w_sn_out_valid (tile_out_valid[2][3][0]),
    .w_sn_out_credit(tile_out_credit[2][3][0]),
    .w_dn_in_data   (tile_in_data[2][3][1]),
    .w_dn_in_valid  (tile_in_valid[2][3][1]),
    .w_dn_in_credit (tile_in_credit[2][3][1]),
    .w_dn_out_data  (tile_out_data[2][3][1]),
    .w_dn_out_valid (tile_out_valid[2][3][1]),
    .w_dn_out_credit(tile_out_credit[2][3][1]),
    .tile_x         (2'd2),
    .tile_y         (1'b0),
    .ctl_running    (tile_running[2]),
    .ctl_fault      (tile_fault[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  tile u_tile_3 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .n_sn_in_data   (tile_in_data[3][0][0]),
    .n_sn_in_valid  (tile_in_valid[3][0][0]),
    .n_sn_in_credit (tile_in_credit[3][0][0]),
    .n_sn_out_data  (tile_out_data[3][0][0]),
    .n_sn_out_valid (tile_out_valid[3][0][0]),
    .n_sn_out_credit(tile_out_credit[3][0][0]),
    .n_dn_in_data   (tile_in_data[3][0][1]),
    .n_dn_in_valid  (tile_in_valid[3][0][1]),
    .n_dn_in_credit (tile_in_credit[3][0][1]),
    .n_dn_out_data  (tile_out_data[3][0][1]),
    .n_dn_out_valid (tile_out_valid[3][0][1]),
    .n_dn_out_credit(tile_out_credit[3][0][1]),
    .e_sn_in_data   (tile_in_data[3][1][0]),
    .e_sn_in_valid  (tile_in_valid[3][1][0]),
    .e_sn_in_credit (tile_in_credit[3][1][0]),
    .e_sn_out_data  (tile_out_data[3][1][0]),
    .e_sn_out_valid (tile_out_valid[3][1][0]),
    .e_sn_out_credit(tile_out_credit[3][1][0]),
    .e_dn_in_data   (tile_in_data[3][1][1]),
    .e_dn_in_valid  (tile_in_valid[3][1][1]),
    .e_dn_in_credit (tile_in_credit[3][1][1]),
    .e_dn_out_data  (tile_out_data[3][1][1]),
    .e_dn_out_valid (tile_out_valid[3][1][1]),
    .e_dn_out_credit(tile_out_credit[3][1][1]),
    .s_sn_in_data   (tile_in_data[3][2][0]),
    .s_sn_in_valid  (tile_in_valid[3][2][0]),
    .s_sn_in_credit (tile_in_credit[3][2][0]),
    .s_sn_out_data  (tile_out_data[3][2][0]),
    .s_sn_out_valid (tile_out_valid[3][2][0]),
    .s_sn_out_credit(tile_out_credit[3][2][0]),
    .s_dn_in_data   (tile_in_data[3][2][1]),
    .s_dn_in_valid  (tile_in_valid[3][2][1]),
    .s_dn_in_credit (tile_in_credit[3][2][1]),
    .s_dn_out_data  (tile_out_data[3][2][1]),
    .s_dn_out_valid (tile_out_valid[3][2][1]),
    .s_dn_out_credit(tile_out_credit[3][2][1]),
    .w_sn_in_data   (tile_in_data[3][3][0]),
    .w_sn_in_valid  (tile_in_valid[3][3][0]),
    .w_sn_in_credit (tile_in_credit[3][3][0]),
    .w_sn_out_data  (tile_out_data[3][3][0]),
    .w_sn_out_valid (tile_out_valid[3][3][0]),
    .w_sn_out_credit(tile_out_credit[3][3][0]),
    .w_dn_in_data   (tile_in_data[3][3][1]),
    .w_dn_in_valid  (tile_in_valid[3][3][1]),
    .w_dn_in_credit (tile_in_credit[3][3][1]),
    .w_dn_out_data  (tile_out_data[3][3][1]),
    .w_dn_out_valid (tile_out_valid[3][3][1]),
    .w_dn_out_credit(tile_out_credit[3][3][1]),
    .tile_x         (2'd3),
    .tile_y         (1'b0),
    .ctl_running    (tile_running[3]),
    .ctl_fault      (tile_fault[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  tile u_tile_4 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .n_sn_in_data   (tile_in_data[4][0][0]),
    .n_sn_in_valid  (tile_in_valid[4][0][0]),
    .n_sn_in_credit (tile_in_credit[4][0][0]),
    .n_sn_out_data  (tile_out_data[4][0][0]),
    .n_sn_out_valid (tile_out_valid[4][0][0]),
    .n_sn_out_credit(tile_out_credit[4][0][0]),
    .n_dn_in_data   (tile_in_data[4][0][1]),
    .n_dn_in_valid  (tile_in_valid[4][0][1]),
    .n_dn_in_credit (tile_in_credit[4][0][1]),
    .n_dn_out_data  (tile_out_data[4][0][1]),
    .n_dn_out_valid (tile_out_valid[4][0][1]),
    .n_dn_out_credit(tile_out_credit[4][0][1]),
    .e_sn_in_data   (tile_in_data[4][1][0]),
    .e_sn_in_valid  (tile_in_valid[4][1][0]),
    .e_sn_in_credit (tile_in_credit[4][1][0]),
    .e_sn_out_data  (tile_out_data[4][1][0]),
    .e_sn_out_valid (tile_out_valid[4][1][0]),
    .e_sn_out_credit(tile_out_credit[4][1][0]),
    .e_dn_in_data   (tile_in_data[4][1][1]),
    .e_dn_in_valid  (tile_in_valid[4][1][1]),
    .e_dn_in_credit (tile_in_credit[4][1][1]),
    .e_dn_out_data  (tile_out_data[4][1][1]),
    .e_dn_out_valid (tile_out_valid[4][1][1]),
    .e_dn_out_credit(tile_out_credit[4][1][1]),
    .s_sn_in_data   (tile_in_data[4][2][0]),
    .s_sn_in_valid  (tile_in_valid[4][2][0]),
    .s_sn_in_credit (tile_in_credit[4][2][0]),
    .s_sn_out_data  (tile_out_data[4][2][0]),
    .s_sn_out_valid (tile_out_valid[4][2][0]),
    .s_sn_out_credit(tile_out_credit[4][2][0]),
    .s_dn_in_data   (tile_in_data[4][2][1]),
    .s_dn_in_valid  (tile_in_valid[4][2][1]),
    .s_dn_in_credit (tile_in_credit[4][2][1]),
    .s_dn_out_data  (tile_out_data[4][2][1]),
    .s_dn_out_valid (tile_out_valid[4][2][1]),
    .s_dn_out_credit(tile_out_credit[4][2][1]),
    .w_sn_in_data   (tile_in_data[4][3][0]),
    .w_sn_in_valid  (tile_in_valid[4][3][0]),
    .w_sn_in_credit (tile_in_credit[4][3][0]),
    .w_sn_out_data  (tile_out_data[4][3][0]),
    .w_sn_out_valid (tile_out_valid[4][3][0]),
    .w_sn_out_credit(tile_out_credit[4][3][0]),
    .w_dn_in_data   (tile_in_data[4][3][1]),
    .w_dn_in_valid  (tile_in_valid[4][3][1]),
    .w_dn_in_credit (tile_in_credit[4][3][1]),
    .w_dn_out_data  (tile_out_data[4][3][1]),
    .w_dn_out_valid (tile_out_valid[4][3][1]),
    .w_dn_out_credit(tile_out_credit[4][3][1]),
    .tile_x         (2'd0),
    .tile_y         (1'b1),
    .ctl_running    (tile_running[4]),
    .ctl_fault      (tile_fault[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  tile u_tile_5 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .n_sn_in_data   (tile_in_data[5][0][0]),
    .n_sn_in_valid  (tile_in_valid[5][0][0]),
    .n_sn_in_credit (tile_in_credit[5][0][0]),
    .n_sn_out_data  (tile_out_data[5][0][0]),
    .n_sn_out_valid (tile_out_valid[5][0][0]),
    .n_sn_out_credit(tile_out_credit[5][0][0]),
    .n_dn_in_data   (tile_in_data[5][0][1]),
    .n_dn_in_valid  (tile_in_valid[5][0][1]),
    .n_dn_in_credit (tile_in_credit[5][0][1]),
    .n_dn_out_data  (tile_out_data[5][0][1]),
    .n_dn_out_valid (tile_out_valid[5][0][1]),
    .n_dn_out_credit(tile_out_credit[5][0][1]),
    .e_sn_in_data   (tile_in_data[5][1][0]),
    .e_sn_in_valid  (tile_in_valid[5][1][0]),
    .e_sn_in_credit (tile_in_credit[5][1][0]),
    .e_sn_out_data  (tile_out_data[5][1][0]),
    .e_sn_out_valid (tile_out_valid[5][1][0]),
    .e_sn_out_credit(tile_out_credit[5][1][0]),
    .e_dn_in_data   (tile_in_data[5][1][1]),
    .e_dn_in_valid  (tile_in_valid[5][1][1]),
    .e_dn_in_credit (tile_in_credit[5][1][1]),
    .e_dn_out_data  (tile_out_data[5][1][1]),
    .e_dn_out_valid (tile_out_valid[5][1][1]),
    .e_dn_out_credit(tile_out_credit[5][1][1]),
    .s_sn_in_data   (tile_in_data[5][2][0]),
    .s_sn_in_valid  (tile_in_valid[5][2][0]),
    .s_sn_in_credit (tile_in_credit[5][2][0]),
    .s_sn_out_data  (tile_out_data[5][2][0]),
    .s_sn_out_valid (tile_out_valid[5][2][0]),
    .s_sn_out_credit(tile_out_credit[5][2][0]),
    .s_dn_in_data   (tile_in_data[5][2][1]),
    .s_dn_in_valid  (tile_in_valid[5][2][1]),
    .s_dn_in_credit (tile_in_credit[5][2][1]),
    .s_dn_out_data  (tile_out_data[5][2][1]),
    .s_dn_out_valid (tile_out_valid[5][2][1]),
    .s_dn_out_credit(tile_out_credit[5][2][1]),
    .w_sn_in_data   (tile_in_data[5][3][0]),
    .w_sn_in_valid  (tile_in_valid[5][3][0]),
    .w_sn_in_credit (tile_in_credit[5][3][0]),
    .w_sn_out_data  (tile_out_data[5][3][0]),
    .w_sn_out_valid (tile_out_valid[5][3][0]),
    .w_sn_out_credit(tile_out_credit[5][3][0]),
    .w_dn_in_data   (tile_in_data[5][3][1]),
    .w_dn_in_valid  (tile_in_valid[5][3][1]),
    .w_dn_in_credit (tile_in_credit[5][3][1]),
    .w_dn_out_data  (tile_out_data[5][3][1]),
    .w_dn_out_valid (tile_out_valid[5][3][1]),
    .w_dn_out_credit(tile_out_credit[5][3][1]),
    .tile_x         (2'd1),
    .tile_y         (1'b1),
    .ctl_running    (tile_running[5]),
    .ctl_fault      (tile_fault[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  tile u_tile_6 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .n_sn_in_data   (tile_in_data[6][0][0]),
    .n_sn_in_valid  (tile_in_valid[6][0][0]),
    .n_sn_in_credit (tile_in_credit[6][0][0]),
    .n_sn_out_data  (tile_out_data[6][0][0]),
    .n_sn_out_valid (tile_out_valid[6][0][0]),
    .n_sn_out_credit(tile_out_credit[6][0][0]),
    .n_dn_in_data   (tile_in_data[6][0][1]),
    .n_dn_in_valid  (tile_in_valid[6][0][1]),
    .n_dn_in_credit (tile_in_credit[6][0][1]),
    .n_dn_out_data  (tile_out_data[6][0][1]),
    .n_dn_out_valid (tile_out_valid[6][0][1]),
    .n_dn_out_credit(tile_out_credit[6][0][1]),
    .e_sn_in_data   (tile_in_data[6][1][0]),
    .e_sn_in_valid  (tile_in_valid[6][1][0]),
    .e_sn_in_credit (tile_in_credit[6][1][0]),
    .e_sn_out_data  (tile_out_data[6][1][0]),
    .e_sn_out_valid (tile_out_valid[6][1][0]),
    .e_sn_out_credit(tile_out_credit[6][1][0]),
    .e_dn_in_data   (tile_in_data[6][1][1]),
    .e_dn_in_valid  (tile_in_valid[6][1][1]),
    .e_dn_in_credit (tile_in_credit[6][1][1]),
    .e_dn_out_data  (tile_out_data[6][1][1]),
    .e_dn_out_valid (tile_out_valid[6][1][1]),
    .e_dn_out_credit(tile_out_credit[6][1][1]),
    .s_sn_in_data   (tile_in_data[6][2][0]),
    .s_sn_in_valid  (tile_in_valid[6][2][0]),
    .s_sn_in_credit (tile_in_credit[6][2][0]),
    .s_sn_out_data  (tile_out_data[6][2][0]),
    .s_sn_out_valid (tile_out_valid[6][2][0]),
    .s_sn_out_credit(tile_out_credit[6][2][0]),
    .s_dn_in_data   (tile_in_data[6][2][1]),
    .s_dn_in_valid  (tile_in_valid[6][2][1]),
    .s_dn_in_credit (tile_in_credit[6][2][1]),
    .s_dn_out_data  (tile_out_data[6][2][1]),
    .s_dn_out_valid (tile_out_valid[6][2][1]),
    .s_dn_out_credit(tile_out_credit[6][2][1]),
    .w_sn_in_data   (tile_in_data[6][3][0]),
    .w_sn_in_valid  (tile_in_valid[6][3][0]),
    .w_sn_in_credit (tile_in_credit[6][3][0]),
    .w_sn_out_data  (tile_out_data[6][3][0]),
    .w_sn_out_valid (tile_out_valid[6][3][0]),
    .w_sn_out_credit(tile_out_credit[6][3][0]),
    .w_dn_in_data   (tile_in_data[6][3][1]),
    .w_dn_in_valid  (tile_in_valid[6][3][1]),
    .w_dn_in_credit (tile_in_credit[6][3][1]),
    .w_dn_out_data  (tile_out_data[6][3][1]),
    .w_dn_out_valid (tile_out_valid[6][3][1]),
    .w_dn_out_credit(tile_out_credit[6][3][1]),
    .tile_x         (2'd2),
    .tile_y         (1'b1),
    .ctl_running    (tile_running[6]),
    .ctl_fault      (tile_fault[6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  tile u_tile_7 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .n_sn_in_data   (tile_in_data[7][0][0]),
    .n_sn_in_valid  (tile_in_valid[7][0][0]),
    .n_sn_in_credit (tile_in_credit[7][0][0]),
    .n_sn_out_data  (tile_out_data[7][0][0]),
    .n_sn_out_valid (tile_out_valid[7][0][0]),
    .n_sn_out_credit(tile_out_credit[7][0][0]),
    .n_dn_in_data   (tile_in_data[7][0][1]),
    .n_dn_in_valid  (tile_in_valid[7][0][1]),
    .n_dn_in_credit (tile_in_credit[7][0][1]),
    .n_dn_out_data  (tile_out_data[7][0][1]),
    .n_dn_out_valid (tile_out_valid[7][0][1]),
    .n_dn_out_credit(tile_out_credit[7][0][1]),
    .e_sn_in_data   (tile_in_data[7][1][0]),
    .e_sn_in_valid  (tile_in_valid[7][1][0]),
    .e_sn_in_credit (tile_in_credit[7][1][0]),
    .e_sn_out_data  (tile_out_data[7][1][0]),
    .e_sn_out_valid (tile_out_valid[7][1][0]),
    .e_sn_out_credit(tile_out_credit[7][1][0]),
    .e_dn_in_data   (tile_in_data[7][1][1]),
    .e_dn_in_valid  (tile_in_valid[7][1][1]),
    .e_dn_in_credit (tile_in_credit[7][1][1]),
    .e_dn_out_data  (tile_out_data[7][1][1]),
    .e_dn_out_valid (tile_out_valid[7][1][1]),
    .e_dn_out_credit(tile_out_credit[7][1][1]),
    .s_sn_in_data   (tile_in_data[7][2][0]),
    .s_sn_in_valid  (tile_in_valid[7][2][0]),
    .s_sn_in_credit (tile_in_credit[7][2][0]),
    .s_sn_out_data  (tile_out_data[7][2][0]),
    .s_sn_out_valid (tile_out_valid[7][2][0]),
    .s_sn_out_credit(tile_out_credit[7][2][0]),
    .s_dn_in_data   (tile_in_data[7][2][1]),
    .s_dn_in_valid  (tile_in_valid[7][2][1]),
    .s_dn_in_credit (tile_in_credit[7][2][1]),
    .s_dn_out_data  (tile_out_data[7][2][1]),
    .s_dn_out_valid (tile_out_valid[7][2][1]),
    .s_dn_out_credit(tile_out_credit[7][2][1]),
    .w_sn_in_data   (tile_in_data[7][3][0]),
    .w_sn_in_valid  (tile_in_valid[7][3][0]),
    .w_sn_in_credit (tile_in_credit[7][3][0]),
    .w_sn_out_data  (tile_out_data[7][3][0]),
    .w_sn_out_valid (tile_out_valid[7][3][0]),
    .w_sn_out_credit(tile_out_credit[7][3][0]),
    .w_dn_in_data   (tile_in_data[7][3][1]),
    .w_dn_in_valid  (tile_in_valid[7][3][1]),
    .w_dn_in_credit (tile_in_credit[7][3][1]),
    .w_dn_out_data  (tile_out_data[7][3][1]),
    .w_dn_out_valid (tile_out_valid[7][3][1]),
    .w_dn_out_credit(tile_out_credit[7][3][1]),
    .tile_x         (2'd3),
    .tile_y         (1'b1),
    .ctl_running    (tile_running[7]),
    .ctl_fault      (tile_fault[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  // ------------------------------------------------------------------
  // Links between tiles. Row 1 is turned by 180 degrees, so its tiles meet
  // row 0 S edge to S edge, and its E edges face west.

  for (genvar x = 0; x < COLUMNS; x++) begin : g_column
    for (genvar n = 0; n < 2; n++) begin : g_net
      assign tile_in_data[x + 4][2][n] = tile_out_data[x][2][n];
      assign tile_in_valid[x + 4][2][n] = tile_out_valid[x][2][n];
      assign tile_out_credit[x][2][n] = tile_in_credit[x + 4][2][n];
      assign tile_in_data[x][2][n] = tile_out_data[x + 4][2][n];
      assign tile_in_valid[x][2][n] = tile_out_valid[x + 4][2][n];
      assign tile_out_credit[x + 4][2][n] = tile_in_credit[x][2][n];
    end
  end

  for (genvar x = 0; x < COLUMNS - 1; x++) begin : g_row
    for (genvar y = 0; y < ROWS; y++) begin : g_pair
      // tiles of the pair by array position, and the edges that face
      localparam int WEST_TILE = 4 * y + x;
      localparam int EAST_TILE = 4 * y + x + 1;
      localparam int WEST_EDGE = y == 0 ? 1 : 3;
      localparam int EAST_EDGE = y == 0 ? 3 : 1;
      for (genvar n = 0; n < 2; n++) begin : g_net
        assign tile_in_data[EAST_TILE][EAST_EDGE][n] = tile_out_data[WEST_TILE][WEST_EDGE][n];
        assign tile_in_valid[EAST_TILE][EAST_EDGE][n] = tile_out_valid[WEST_TILE][WEST_EDGE][n];
        assign tile_out_credit[WEST_TILE][WEST_EDGE][n] = tile_in_credit[EAST_TILE][EAST_EDGE][n];
        assign tile_in_data[WEST_TILE][WEST_EDGE][n] = tile_out_data[EAST_TILE][EAST_EDGE][n];
        assign tile_in_valid[WEST_TILE][WEST_EDGE][n] = tile_out_valid[EAST_TILE][EAST_EDGE][n];
        assign tile_out_credit[EAST_TILE][EAST_EDGE][n] = tile_in_credit[WEST_TILE][WEST_EDGE][n];
      end
    end
  end

  // ------------------------------------------------------------------
  // Boundary relays: w0 at tile 0's W edge, w1 at tile 4's E edge, e0 at
  // tile 3's E edge, e1 at tile 7's W edge

  boundary_relay u_relay_w0_sn (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_data         (w0_sn_in_data),
    .in_valid        (w0_sn_in_valid),
    .in_credit       (w0_sn_in_credit),
    .out_data        (w0_sn_out_data),
    .out_valid       (w0_sn_out_valid),
    .out_credit      (w0_sn_out_credit),
    .tile_in_data    (tile_in_data[0][3][0]),
    .tile_in_valid   (tile_in_valid[0][3][0]),
    .tile_in_credit  (tile_in_credit[0][3][0]),
    .tile_out_data   (tile_out_data[0][3][0]),
    .tile_out_valid  (tile_out_valid[0][3][0]),
    .tile_out_credit (tile_out_credit[0][3][0])
  );

  boundary_relay u_relay_w0_dn (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_data         (w0_dn_in_data),
    .in_valid        (w0_dn_in_valid),
    .in_credit       (w0_dn_in_credit),
    .out_data        (w0_dn_out_data),
    .out_valid       (w0_dn_out_valid),
    .out_credit      (w0_dn_out_credit),
    .tile_in_data    (tile_in_data[0][3][1]),
    .tile_in_valid   (tile_in_valid[0][3][1]),
    .tile_in_credit  (tile_in_credit[0][3][1]),
    .tile_out_data   (tile_out_data[0][3][1]),
    .tile_out_valid  (tile_out_valid[0][3][1]),
    .tile_out_credit (tile_out_credit[0][3][1])
  );

  boundary_relay u_relay_w1_sn (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_data         (w1_sn_in_data),
    .in_valid        (w1_sn_in_valid),
    .in_credit       (w1_sn_in_credit),
    .out_data        (w1_sn_out_data),
    .out_valid       (w1_sn_out_valid),
    .out_credit      (w1_sn_out_credit),
    .tile_in_data    (tile_in_data[4][1][0]),
    .tile_in_valid   (tile_in_valid[4][1][0]),
    .tile_in_credit  (tile_in_credit[4][1][0]),
    .tile_out_data   (tile_out_data[4][1][0]),
    .tile_out_valid  (tile_out_valid[4][1][0]),
    .tile_out_credit (tile_out_credit[4][1][0])
  );

  boundary_relay u_relay_w1_dn (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_data         (w1_dn_in_data),
    .in_valid        (w1_dn_in_valid),
    .in_credit       (w1_dn_in_credit),
    .out_data        (w1_dn_out_data),
    .out_valid       (w1_dn_out_valid),
    .out_credit      (w1_dn_out_credit),
    .tile_in_data    (tile_in_data[4][1][1]),
    .tile_in_valid   (tile_in_valid[4][1][1]),
    .tile_in_credit  (tile_in_credit[4][1][1]),
    .tile_out_data   (tile_out_data[4][1][1]),
    .tile_out_valid  (tile_out_valid[4][1][1]),
    .tile_out_credit (tile_out_credit[4][1][1])
  );

  boundary_relay u_relay_e0_sn (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_data         (e0_sn_in_data),
    .in_valid        (e0_sn_in_valid),
    .in_credit       (e0_sn_in_credit),
    .out_data        (e0_sn_out_data),
    .out_valid       (e0_sn_out_valid),
    .out_credit      (e0_sn_out_credit),
    .tile_in_data    (tile_in_data[3][1][0]),
    .tile_in_valid   (tile_in_valid[3][1][0]),
    .tile_in_credit  (tile_in_credit[3][1][0]),
    .tile_out_data   (tile_out_data[3][1][0]),
    .tile_out_valid  (tile_out_valid[3][1][0]),
    .tile_out_credit (tile_out_credit[3][1][0])
  );

  boundary_relay u_relay_e0_dn (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_data         (e0_dn_in_data),
    .in_valid        (e0_dn_in_valid),
    .in_credit       (e0_dn_in_credit),
    .out_data        (e0_dn_out_data),
    .out_valid       (e0_dn_out_valid),
    .out_credit      (e0_dn_out_credit),
    .tile_in_data    (tile_in_data[3][1][1]),
    .tile_in_valid   (tile_in_valid[3][1][1]),
    .tile_in_credit  (tile_in_credit[3][1][1]),
    .tile_out_data   (tile_out_data[3][1][1]),
    .tile_out_valid  (tile_out_valid[3][1][1]),
    .tile_out_credit (tile_out_credit[3][1][1])
  );

  boundary_relay u_relay_e1_sn (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_data         (e1_sn_in_data),
    .in_valid        (e1_sn_in_valid),
    .in_credit       (e1_sn_in_credit),
    .out_data        (e1_sn_out_data),
    .out_valid       (e1_sn_out_valid),
    .out_credit      (e1_sn_out_credit),
    .tile_in_data    (tile_in_data[7][3][0]),
    .tile_in_valid   (tile_in_valid[7][3][0]),
    .tile_in_credit  (tile_in_credit[7][3][0]),
    .tile_out_data   (tile_out_data[7][3][0]),
    .tile_out_valid  (tile_out_valid[7][3][0]),
    .tile_out_credit (tile_out_credit[7][3][0])
  );

  boundary_relay u_relay_e1_dn (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_data         (e1_dn_in_data),
    .in_valid        (e1_dn_in_valid),
    .in_credit       (e1_dn_in_credit),
    .out_data        (e1_dn_out_data),
    .out_valid       (e1_dn_out_valid),
    .out_credit      (e1_dn_out_credit),
    .tile_in_data    (tile_in_data[7][3][1]),
    .tile_in_valid   (tile_in_valid[7][3][1]),
    .tile_in_credit  (tile_in_credit[7][3][1]),
    .tile_out_data   (tile_out_data[7][3][1]),
    .tile_out_valid  (tile_out_valid[7][3][1]),
    .tile_out_credit (tile_out_credit[7][3][1])
  );

  // ------------------------------------------------------------------
  // Register port

  logic [7:0]       bank_request;
  logic [1:0]       code_request;
  logic [1:0]       access_kind;
  logic             access_write;
  logic [9:0]       access_index;
  logic [31:0]      access_wdata;
  logic [7:0]       bank_done;
  logic [7:0][31:0] bank_rdata;
  logic [1:0]       code_done;
  logic [1:0][31:0] code_rdata;
  logic [9:0]       sram_fail;

  reg_port u_reg_port (
    .clk         (clk),
    .rst         (rst),
    .rp_clk      (rp_clk),
    .rp_rst_n    (rp_rst_n),
    .bist_active (bist_hold),
    .rp_req      (rp_req),
    .rp_we       (rp_we),
    .rp_addr     (rp_addr),
    .rp_wdata    (rp_wdata),
    .rp_ack      (rp_ack),
    .rp_rdata    (rp_rdata),
    .rp_err      (rp_err),
    .bank_request(bank_request),
    .code_request(code_request),
    .access_kind (access_kind),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .bank_done   (bank_done),
    .bank_rdata  (bank_rdata),
    .code_done   (code_done),
    .code_rdata  (code_rdata),
    .tile_running(tile_running),
    .tile_fault  (tile_fault),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_map    (sram_fail)
  );

  // ------------------------------------------------------------------
  // BIST sequencer, broadcast to the collars in the SRAM wrappers

  logic       bist_en;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_expect;
  logic       bist_clear;

  mbist u_mbist (
    .clk        (clk),
    .rst        (rst),
    .bist_active(bist_active),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .sram_fail  (sram_fail),
    .bist_hold  (bist_hold),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  // ------------------------------------------------------------------
  // Refill engines and code banks, one per long side (row)

  logic [ROWS-1:0][3:0]       refill_valid;
  logic [ROWS-1:0][3:0][9:0]  refill_addr;
  logic [ROWS-1:0][3:0][4:0]  refill_count;
  logic [ROWS-1:0][3:0]       refill_taken;
  logic [ROWS-1:0][3:0]       refill_ready;
  logic [ROWS-1:0][3:0]       refill_load;
  logic [ROWS-1:0]            refill_first;
  logic [ROWS-1:0]            refill_two;
  logic [ROWS-1:0][63:0]      refill_data;

  for (genvar s = 0; s < ROWS; s++) begin : g_side
    logic         code_ce;
    logic         code_we;
    logic [7:0]   code_addr;
    logic [127:0] code_wdata;
    logic [127:0] code_row;

    refill_engine u_refill (
      .clk         (clk),
      .rst         (rst),
      .bist_active (bist_hold),
      .refill_valid(refill_valid[s]),
      .refill_addr (refill_addr[s]),
      .refill_count(refill_count[s]),
      .refill_taken(refill_taken[s]),
      .refill_ready(refill_ready[s]),
      .refill_load (refill_load[s]),
      .refill_first(refill_first[s]),
      .refill_two  (refill_two[s]),
      .refill_data (refill_data[s]),
      .port_request(code_request[s]),
      .port_write  (access_write),
      .port_index  (access_index),
      .port_wdata  (access_wdata),
      .port_done   (code_done[s]),
      .port_rdata  (code_rdata[s]),
      .ram_ce      (code_ce),
      .ram_we      (code_we),
      .ram_addr    (code_addr),
      .ram_wdata   (code_wdata),
      .ram_rdata   (code_row)
    );

    sram_256x128 u_code_bank (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .ce         (code_ce),
      .we         (code_we),
      .addr       (code_addr),
      .wdata      (code_wdata),
      .rdata      (code_row),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_expect(bist_expect),
      .bist_clear (bist_clear),
      .bist_fail  (sram_fail[8 + s])
    );
  end

  // ------------------------------------------------------------------
  // Bank arbiters and data banks, one per tile at its N edge

  for (genvar b = 0; b < TILES; b++) begin : g_bank
    logic        data_ce;
    logic        data_we;
    logic [7:0]  data_addr;
    logic [63:0] data_wdata;
    logic [63:0] data_row;

    bank_arbiter #(
      .BANK(b)
    ) u_arbiter (
      .clk                    (clk),
      .rst                    (rst),
      .scan_mode              (scan_mode),
      .scan_en                (scan_en),
      .bist_active            (bist_hold),
      .from_tile_data         (tile_out_data[b][0][1]),
      .from_tile_valid        (tile_out_valid[b][0][1]),
      .from_tile_credit       (tile_out_credit[b][0][1]),
      .to_tile_data           (tile_in_data[b][0][1]),
      .to_tile_valid          (tile_in_valid[b][0][1]),
      .to_tile_credit         (tile_in_credit[b][0][1]),
      .stream_from_tile_data  (tile_out_data[b][0][0]),
      .stream_from_tile_valid (tile_out_valid[b][0][0]),
      .stream_from_tile_credit(tile_out_credit[b][0][0]),
      .stream_to_tile_data    (tile_in_data[b][0][0]),
      .stream_to_tile_valid   (tile_in_valid[b][0][0]),
      .stream_to_tile_credit  (tile_in_credit[b][0][0]),
      .refill_valid           (refill_valid[b / 4][b % 4]),
      .refill_addr            (refill_addr[b / 4][b % 4]),
      .refill_count           (refill_count[b / 4][b % 4]),
      .refill_taken           (refill_taken[b / 4][b % 4]),
      .refill_ready           (refill_ready[b / 4][b % 4]),
      .refill_load            (refill_load[b / 4][b % 4]),
      .refill_first           (refill_first[b / 4]),
      .refill_two             (refill_two[b / 4]),
      .refill_data            (refill_data[b / 4]),
      .port_request           (bank_request[b]),
      .port_kind              (access_kind),
      .port_write             (access_write),
      .port_index             (access_index),
      .port_wdata             (access_wdata),
      .port_done              (bank_done[b]),
      .port_rdata             (bank_rdata[b]),
      .ram_ce                 (data_ce),
      .ram_we                 (data_we),
      .ram_addr               (data_addr),
      .ram_wdata              (data_wdata),
      .ram_rdata              (data_row)
    );

    sram_256x64 u_data_bank (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .ce         (data_ce),
      .we         (data_we),
      .addr       (data_addr),
      .wdata      (data_wdata),
      .rdata      (data_row),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_expect(bist_expect),
      .bist_clear (bist_clear),
      .bist_fail  (sram_fail[b])
    );
  end

endmodule
