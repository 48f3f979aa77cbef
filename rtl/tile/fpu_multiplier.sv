// Unsigned 24x24 multiplier to carry-save form with a Wallace tree of 3:2 rows.
// The 23 fraction rows start the tree. The two rows of the hidden bits wait
// for the exponent-is-zero decode, so they join one level later, where the
// tree has room for them without adding a level.
module fpu_multiplier (
  input  logic [23:0] x,
  input  logic [23:0] y,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  localparam int FIRST_ROWS = 23;
  localparam int LATE_ROWS = 2;
  localparam int MAX_ROWS = FIRST_ROWS + LATE_ROWS;

  // Rows left after each level: every three rows become two, and the late
  // rows join after the first level
  function automatic int rows_after(int level);
    int rows;
    rows = FIRST_ROWS;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
      if (l == 0) begin
        rows = rows + LATE_ROWS;
      end
    end
    return rows;
  endfunction

  function automatic int levels();
    int l;
    l = 0;
    while (rows_after(l) > 2) begin
      l++;
    end
    return l;
  endfunction

  localparam int LEVELS = levels();

  // All rows are non-negative and add up to less than 2^48, so 48 bits never overflow
  logic [47:0] partial [MAX_ROWS];

  // Fraction rows
  for (genvar i = 0; i < FIRST_ROWS; i++) begin : g_partial
    assign partial[i] = y[i] ? 48'({1'b0, x[22:0]} << i) : '0;
  end

  for (genvar k = FIRST_ROWS; k < MAX_ROWS; k++) begin : g_partial_unused
    assign partial[k] = '0;
  end

  // Hidden-bit rows: x times y's hidden bit, and x's hidden bit times y's fraction
  logic [47:0] hidden_y_row;
  logic [47:0] hidden_x_row;

  assign hidden_y_row = y[23] ? 48'(x) << 23 : '0;
  assign hidden_x_row = x[23] ? 48'(y[22:0]) << 23 : '0;

  // Compression levels, each with rows of its own
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_ROWS = rows_after(l);
    localparam int TREE_ROWS = IN_ROWS - ((l == 1) ? LATE_ROWS : 0);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int KEPT = 2 * GROUPS + IN_ROWS % 3;
    logic [47:0] level_in [MAX_ROWS];
    logic [47:0] level_out [MAX_ROWS];

    for (genvar k = 0; k < MAX_ROWS; k++) begin : g_in
      if (l == 1 && k >= TREE_ROWS && k < IN_ROWS) begin : g_late
        assign level_in[k] = (k == TREE_ROWS) ? hidden_y_row : hidden_x_row;
      end else if (l == 0) begin : g_first
        assign level_in[k] = partial[k];
      end else begin : g_tree
        assign level_in[k] = g_level[l - 1].level_out[k];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [47:0] p;
      logic [47:0] q;
      logic [47:0] r;
      assign p = level_in[3 * g];
      assign q = level_in[3 * g + 1];
      assign r = level_in[3 * g + 2];
      assign level_out[2 * g] = p ^ q ^ r;
      assign level_out[2 * g + 1] = ((p & q) | (p & r) | (q & r)) << 1;
    end
    for (genvar k = 0; k < IN_ROWS % 3; k++) begin : g_pass
      assign level_out[2 * GROUPS + k] = level_in[3 * GROUPS + k];
    end
    for (genvar k = KEPT; k < MAX_ROWS; k++) begin : g_unused
      assign level_out[k] = '0;
    end
  end

  assign sum = g_level[LEVELS - 1].level_out[0];
  assign carry = g_level[LEVELS - 1].level_out[1];

endmodule
