// Unsigned 24x24 multiplier to carry-save form with a Wallace tree of 3:2 rows
module fpu_multiplier (
  input  logic [23:0] x,
  input  logic [23:0] y,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  // Rows left after each level: every three rows become two
  function automatic int rows_after(int level);
    int rows;
    rows = 24;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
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
  logic [47:0] row [LEVELS + 1][24];

  // Partial products
  for (genvar i = 0; i < 24; i++) begin : g_partial
    assign row[0][i] = y[i] ? (48'(x) << i) : '0;
  end

  // Compression levels
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_ROWS = rows_after(l);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int OUT_ROWS = rows_after(l + 1);
    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [47:0] p;
      logic [47:0] q;
      logic [47:0] r;
      assign p = row[l][3 * g];
      assign q = row[l][3 * g + 1];
      assign r = row[l][3 * g + 2];
      assign row[l + 1][2 * g] = p ^ q ^ r;
      assign row[l + 1][2 * g + 1] = ((p & q) | (p & r) | (q & r)) << 1;
    end
    for (genvar k = 0; k < IN_ROWS % 3; k++) begin : g_pass
      assign row[l + 1][2 * GROUPS + k] = row[l][3 * GROUPS + k];
    end
    for (genvar k = OUT_ROWS; k < 24; k++) begin : g_unused
      assign row[l + 1][k] = '0;
    end
  end

  assign sum = row[LEVELS][0];
  assign carry = row[LEVELS][1];

endmodule
