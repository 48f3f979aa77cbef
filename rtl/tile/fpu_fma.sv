// Fused multiply-add datapath, pipeline stages 1 and 2.
// Stage 1 forms the product in carry-save form while the addend is aligned
// against it in a 77-bit window, and decides the special cases. Stage 2 adds
// the three rows, takes the magnitude and counts its leading zeros, so that
// the rounder sees an unnormalized magnitude with the exponent limit of its
// window. fadd and fsub use b = 1.0, fmul a zero addend, and the integer to
// float conversions place the integer in the addend row with no product.
module fpu_fma (
  input  logic        clk,
  // stage 1, from the input register
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic [2:0]  rm,
  input  logic        add_mode,
  input  logic        mul_mode,
  input  logic        int_mode,
  input  logic        int_unsigned,
  input  logic        negate_product,
  input  logic        negate_addend,
  output logic        special,
  output logic [31:0] special_result,
  output logic [4:0]  special_flags,
  // stage 2, from the stage-1 register
  output logic [76:0] magnitude,
  output logic [6:0]  leading_zeros,
  output logic        sticky,
  output logic        sign,
  output logic        zero_sign,
  output logic [9:0]  exponent_limit
);

  localparam logic [31:0] ONE = 32'h3f80_0000;
  localparam logic [31:0] CANONICAL_NAN = 32'h7fc0_0000;
  localparam logic [2:0] RDN = 3'd2;

  // Operands for signs and special cases. The multiplier itself takes b as
  // it stands, so that no mode select sits in front of its tree, and its rows
  // are replaced after it for fadd, fsub and the conversions.
  logic [31:0] mul_b;
  logic [31:0] addend;

  assign mul_b = int_mode ? 32'h0 : (add_mode ? ONE : b);
  assign addend = add_mode ? b : c;

  // Unpacking
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [7:0]  exp_c;
  logic [7:0]  exp_addend;
  logic [23:0] sig_a;
  logic [23:0] sig_b;
  logic [23:0] sig_c;
  logic        product_sign;
  logic        addend_sign;
  logic        subtract;

  assign exp_a = {a[30:24], a[23] | (a[30:23] == 8'd0)};
  assign exp_b = {b[30:24], b[23] | (b[30:23] == 8'd0)};
  assign exp_c = {c[30:24], c[23] | (c[30:23] == 8'd0)};
  assign exp_addend = add_mode ? exp_b : exp_c;
  assign sig_a = {a[30:23] != 8'd0, a[22:0]};
  assign sig_b = {b[30:23] != 8'd0, b[22:0]};
  assign sig_c = mul_mode ? 24'd0 : {addend[30:23] != 8'd0, addend[22:0]};
  assign product_sign = a[31] ^ mul_b[31] ^ negate_product;
  assign addend_sign = mul_mode ? product_sign : (addend[31] ^ negate_addend);
  assign subtract = !int_mode && (product_sign != addend_sign);

  // Product
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  fpu_multiplier u_multiplier (
    .x    (sig_a),
    .y    (sig_b),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  always_comb begin
    if (add_mode) begin
      product_sum = {1'b0, sig_a, 23'b0};
      product_carry = '0;
    end else if (int_mode) begin
      product_sum = '0;
      product_carry = '0;
    end else begin
      product_sum = tree_sum;
      product_carry = tree_carry;
    end
  end

  // Alignment. The product sits at window bits 49:2 and the addend starts at
  // bits 75:52. The window's exponent limit is the biased exponent that puts
  // the window's top bit at 2^-126, which works out to max(ea + eb - 100, ec).
  // Both modes' sums are formed at once so that the mode select comes late.
  // fadd and fsub multiply by 1.0, whose exponent is 127.
  logic signed [10:0] fma_limit;
  logic signed [10:0] add_limit;
  logic signed [10:0] fma_shift;
  logic signed [10:0] add_shift;
  logic signed [10:0] product_limit;
  logic signed [10:0] shift_signed;
  logic               clamped;
  logic [6:0]         shift;
  logic [99:0]        addend_wide;
  logic [99:0]        addend_shifted;
  logic [75:0]        addend_window;
  logic               addend_sticky;

  assign fma_limit = 11'(exp_a) + 11'(exp_b) - 11'sd100;
  assign add_limit = 11'(exp_a) + 11'sd27;
  assign fma_shift = fma_limit - 11'(exp_c);
  assign add_shift = add_limit - 11'(exp_b);
  assign product_limit = add_mode ? add_limit : fma_limit;
  assign shift_signed = add_mode ? add_shift : fma_shift;
  assign clamped = !mul_mode && shift_signed < 0;
  assign shift = shift_signed < 0 ? 7'd0 : (shift_signed > 11'sd76 ? 7'd76 : shift_signed[6:0]);
  assign addend_wide = {sig_c, 76'b0};
  assign addend_shifted = addend_wide >> shift;
  assign addend_window = addend_shifted[99:24];
  assign addend_sticky = |addend_shifted[23:0];

  // Integer source for the conversions, at window bits 75:44
  logic        int_negative;
  logic [31:0] int_magnitude;

  assign int_negative = !int_unsigned && a[31];
  assign int_magnitude = int_negative ? -a : a;

  // Stage-1 results
  logic [75:0] row_next;
  logic [9:0]  limit_next;
  logic        sticky_next;
  logic        sign_next;
  logic        zero_sign_next;

  assign row_next = (int_mode ? {int_magnitude, 44'b0} : addend_window) ^ {76{subtract}};
  assign limit_next = int_mode ? 10'd158 : (clamped ? 10'(exp_addend) : product_limit[9:0]);
  assign sticky_next = !int_mode && addend_sticky;
  assign sign_next = int_mode ? int_negative : product_sign;
  assign zero_sign_next = !int_mode && rm == RDN;

  // Special operands
  logic a_nan;
  logic b_nan;
  logic c_nan;
  logic a_signaling;
  logic b_signaling;
  logic c_signaling;
  logic a_inf;
  logic b_inf;
  logic c_inf;
  logic a_zero;
  logic b_zero;
  logic c_zero;
  logic invalid_product;
  logic product_inf;
  logic product_zero;
  logic inf_difference;
  logic nan_result;

  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = mul_b[30:23] == 8'hff && mul_b[22:0] != 23'd0;
  assign c_nan = !mul_mode && addend[30:23] == 8'hff && addend[22:0] != 23'd0;
  assign a_signaling = a_nan && !a[22];
  assign b_signaling = b_nan && !mul_b[22];
  assign c_signaling = c_nan && !addend[22];
  assign a_inf = a[30:0] == 31'h7f80_0000;
  assign b_inf = mul_b[30:0] == 31'h7f80_0000;
  assign c_inf = !mul_mode && addend[30:0] == 31'h7f80_0000;
  assign a_zero = a[30:0] == 31'd0;
  assign b_zero = mul_b[30:0] == 31'd0;
  assign c_zero = mul_mode || addend[30:0] == 31'd0;
  assign invalid_product = (a_inf && b_zero) || (a_zero && b_inf);
  assign product_inf = a_inf || b_inf;
  assign product_zero = a_zero || b_zero;
  assign inf_difference = product_inf && c_inf && subtract;
  assign nan_result = a_nan || b_nan || c_nan || invalid_product || inf_difference;

  assign special = !int_mode && (nan_result || product_inf || c_inf || product_zero);

  always_comb begin
    if (nan_result) begin
      special_result = CANONICAL_NAN;
    end else if (product_inf) begin
      special_result = {product_sign, 31'h7f80_0000};
    end else if (c_inf) begin
      special_result = {addend_sign, 31'h7f80_0000};
    end else if (c_zero) begin
      special_result = {subtract ? rm == RDN : product_sign, 31'd0};
    end else begin
      special_result = {addend_sign, addend[30:0]};
    end
  end

  assign special_flags = {a_signaling || b_signaling || c_signaling || invalid_product || inf_difference, 4'b0};

  // Stage-1 register. The tree sums the product's eight lowest columns
  // completely, so the carry row's bits 7:0 are always zero.
  logic [47:0] sum_row;
  logic [47:8] carry_row;
  logic [75:0] addend_row;
  logic        subtract_q;
  logic        sticky_q;
  logic        sign_q;
  logic        zero_sign_q;
  logic [9:0]  limit_q;

  always_ff @(posedge clk) begin
    sum_row <= product_sum;
    carry_row <= product_carry[47:8];
    addend_row <= row_next;
    subtract_q <= subtract;
    sticky_q <= sticky_next;
    sign_q <= sign_next;
    zero_sign_q <= zero_sign_next;
    limit_q <= limit_next;
  end

  // Three rows to two, then the compound adder. The addend row is already
  // inverted for a subtraction, so sum0 + 1 is the true sum, and when it is
  // negative its magnitude is ~sum0.
  logic [77:0] row_p;
  logic [77:0] row_q;
  logic [77:0] row_r;
  logic [77:0] partial_sum;
  logic [77:0] partial_carry;
  logic [77:0] sum0;
  logic [77:0] sum1;
  logic        negative;

  assign row_p = {28'b0, sum_row, 2'b0};
  assign row_q = {28'b0, carry_row, 10'b0};
  assign row_r = {{2{subtract_q}}, addend_row};
  assign partial_sum = row_p ^ row_q ^ row_r;
  assign partial_carry = {(row_p[76:0] & row_q[76:0]) | (row_p[76:0] & row_r[76:0]) | (row_q[76:0] & row_r[76:0]), 1'b0};
  assign sum0 = partial_sum + partial_carry;
  assign sum1 = partial_sum + partial_carry + 78'd1;

  // An addend that lost bits below the window is far smaller than the
  // product, so the difference stays positive and sum0 with the sticky bit
  // stands for it
  assign negative = subtract_q && sum1[77];

  always_comb begin
    if (negative) begin
      magnitude = ~sum0[76:0];
    end else if (subtract_q && !sticky_q) begin
      magnitude = sum1[76:0];
    end else begin
      magnitude = sum0[76:0];
    end
  end

  // The count runs on sum0 alone, to the first bit that differs from the
  // one above it, so it does not wait for the sign. It is exact for sum0 and
  // for ~sum0, and one too large at most where the magnitude is sum1.
  logic [76:0] sign_change;

  assign sign_change = sum0[76:0] ^ sum0[77:1];

  fpu_lzc #(
    .WIDTH(77)
  ) u_lzc (
    .value(sign_change),
    .count(leading_zeros)
  );

  assign sticky = sticky_q;
  assign sign = sign_q ^ negative;
  assign zero_sign = zero_sign_q;
  assign exponent_limit = limit_q;

endmodule
