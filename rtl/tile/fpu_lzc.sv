// Leading-zero counter as a balanced tree, counting WIDTH for an all-zero input
module fpu_lzc #(
  parameter int WIDTH = 77,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count
);

  localparam int SIZE = 1 << COUNT_BITS;

  // A one placed just below the input stops the count at WIDTH
  logic [SIZE-1:0] padded;

  assign padded = {value, 1'b1, {(SIZE - WIDTH - 1){1'b0}}};

  // Heap order: node 1 is the root, leaves are SIZE to 2*SIZE-1, MSB first
  logic [2*SIZE-1:1]                  found;
  logic [2*SIZE-1:1][COUNT_BITS-1:0]  zeros;

  for (genvar k = 0; k < SIZE; k++) begin : g_leaf
    assign found[SIZE + k] = padded[SIZE - 1 - k];
    assign zeros[SIZE + k] = '0;
  end

  for (genvar level = 0; level < COUNT_BITS; level++) begin : g_level
    for (genvar j = 0; j < (SIZE >> (level + 1)); j++) begin : g_node
      localparam int NODE = (SIZE >> (level + 1)) + j;
      assign found[NODE] = found[2 * NODE] | found[2 * NODE + 1];
      assign zeros[NODE] = found[2 * NODE] ? zeros[2 * NODE] : (zeros[2 * NODE + 1] | COUNT_BITS'(1 << level));
    end
  end

  assign count = zeros[1];

endmodule
