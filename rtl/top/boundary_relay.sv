// Boundary relay of one array edge link: a full link stage in each direction,
// so the longer path to the chip's I/O and DMA blocks keeps one word per cycle
module boundary_relay (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // outside block
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_credit,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_credit,

  // edge tile
  output logic [31:0] tile_in_data,
  output logic        tile_in_valid,
  input  logic        tile_in_credit,
  input  logic [31:0] tile_out_data,
  input  logic        tile_out_valid,
  output logic        tile_out_credit
);

  logic        inward_valid;
  logic [31:0] inward_data;
  logic        inward_ready;
  logic        outward_valid;
  logic [31:0] outward_data;
  logic        outward_ready;

  // Inward
  link_receiver u_inward_rx (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_credit (in_credit),
    .head_valid(inward_valid),
    .head_data (inward_data),
    .pop       (inward_valid && inward_ready)
  );

  link_tx u_inward_tx (
    .clk       (clk),
    .rst       (rst),
    .out_valid (tile_in_valid),
    .out_data  (tile_in_data),
    .out_credit(tile_in_credit),
    .ready     (inward_ready),
    .push      (inward_valid && inward_ready),
    .data      (inward_data)
  );

  // Outward
  link_receiver u_outward_rx (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (tile_out_valid),
    .in_data   (tile_out_data),
    .in_credit (tile_out_credit),
    .head_valid(outward_valid),
    .head_data (outward_data),
    .pop       (outward_valid && outward_ready)
  );

  link_tx u_outward_tx (
    .clk       (clk),
    .rst       (rst),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_credit(out_credit),
    .ready     (outward_ready),
    .push      (outward_valid && outward_ready),
    .data      (outward_data)
  );

endmodule
