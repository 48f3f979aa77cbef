// Local store: one aligned block of DEPTH instruction words held in flops.
// A fill invalidates the block, takes its new base and then writes one word per
// fill_valid in address order. Reads are combinational from the flops, and hit
// while the block is valid and the address falls in it, and already in the
// cycle the last word is written for any other word of the block.
module local_store
  import trumpeter_pkg::*;
#(
  parameter int DEPTH = STORE_DEPTH
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [9:0]  read_addr,
  output logic        read_hit,
  output logic [31:0] read_data,
  input  logic        fill_start,
  input  logic [9:0]  fill_base,
  input  logic        fill_valid,
  input  logic [31:0] fill_data,
  output logic        fill_active
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam bit POWER_OF_TWO = (DEPTH == (1 << INDEX_BITS));

  logic [31:0]           words [DEPTH];
  logic                  valid;
  logic [9:0]            base;
  logic [INDEX_BITS-1:0] fill_index;
  logic [INDEX_BITS-1:0] read_index;
  logic                  in_block;
  logic                  last_word;
  logic                  completing;

  // Fill sequence
  assign last_word = (fill_index == INDEX_BITS'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      fill_active <= 1'b0;
      fill_index <= '0;
    end else if (fill_start) begin
      valid <= 1'b0;
      fill_active <= 1'b1;
      fill_index <= '0;
    end else if (fill_valid & fill_active) begin
      fill_index <= fill_index + 1'b1;
      if (last_word) begin
        fill_active <= 1'b0;
        valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      base <= fill_base;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid & fill_active) begin
      words[fill_index] <= fill_data;
    end
  end

  // Block match
  generate
    if (POWER_OF_TWO) begin : g_tag
      assign read_index = read_addr[INDEX_BITS-1:0];
      assign in_block = (read_addr[9:INDEX_BITS] == base[9:INDEX_BITS]);
    end else begin : g_range
      logic [9:0] offset;
      assign offset = read_addr - base;
      assign read_index = offset[INDEX_BITS-1:0];
      assign in_block = (offset < 10'(DEPTH));
    end
  endgenerate

  // Every word but the last is in its flops while the last one is written, so
  // a fetch of one of them need not wait for the valid bit
  assign completing = fill_valid & fill_active & last_word & (read_index != INDEX_BITS'(DEPTH - 1));
  assign read_hit = in_block & (valid | completing);
  assign read_data = words[read_index];

endmodule
