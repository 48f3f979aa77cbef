// Iterative divide and square root, two restoring radix-2 steps per cycle.
// The first cycle normalizes subnormal operands and decides special cases.
// Thirteen cycles then produce 26 quotient or root bits, and in the next
// cycle the bits, a sticky bit from the remainder and the exponent limit
// go to the shared rounder in place of the FMA's stage-2 results.
module fpu_divsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        sqrt_mode,
  input  logic [2:0]  rm,
  input  logic [5:0]  tag,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        busy,
  output logic        done,
  output logic [25:0] quotient,
  output logic        sticky,
  output logic        sign,
  output logic [9:0]  exponent_limit,
  output logic [2:0]  result_rm,
  output logic [5:0]  result_tag,
  output logic        special,
  output logic [31:0] special_result,
  output logic [4:0]  special_flags
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7fc0_0000;
  localparam int STEP_CYCLES = 13;

  // Unpacking and normalization
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [23:0] sig_a;
  logic [23:0] sig_b;
  logic [4:0]  zeros_a;
  logic [4:0]  zeros_b;
  logic [23:0] norm_a;
  logic [23:0] norm_b;

  assign exp_a = {a[30:24], a[23] | (a[30:23] == 8'd0)};
  assign exp_b = {b[30:24], b[23] | (b[30:23] == 8'd0)};
  assign sig_a = {a[30:23] != 8'd0, a[22:0]};
  assign sig_b = {b[30:23] != 8'd0, b[22:0]};

  fpu_lzc #(
    .WIDTH(24)
  ) u_lzc_a (
    .value(sig_a),
    .count(zeros_a)
  );

  fpu_lzc #(
    .WIDTH(24)
  ) u_lzc_b (
    .value(sig_b),
    .count(zeros_b)
  );

  assign norm_a = sig_a << zeros_a;
  assign norm_b = sig_b << zeros_b;

  // Exponent limits: quotient bit i weighs 2^(i + limit - 202)
  logic signed [9:0] scaled_a;
  logic              odd;
  logic signed [9:0] even_exponent;
  logic [9:0]        divide_limit;
  logic [9:0]        sqrt_limit;
  logic [25:0]       radicand;

  assign scaled_a = 10'(exp_a) - 10'(zeros_a);
  assign odd = !scaled_a[0];
  assign even_exponent = scaled_a - 10'sd127 - 10'(odd);
  assign divide_limit = scaled_a - 10'(exp_b) + 10'(zeros_b) + 10'd177;
  assign sqrt_limit = (even_exponent >>> 1) + 10'sd177;
  assign radicand = odd ? {norm_a, 2'b0} : {1'b0, norm_a, 1'b0};

  // Special cases
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  logic a_zero;
  logic b_zero;
  logic signaling;
  logic quotient_sign;
  logic special_next;
  logic [31:0] special_result_next;
  logic [4:0]  special_flags_next;

  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;
  assign a_inf = a[30:0] == 31'h7f80_0000;
  assign b_inf = b[30:0] == 31'h7f80_0000;
  assign a_zero = a[30:0] == 31'd0;
  assign b_zero = b[30:0] == 31'd0;
  assign quotient_sign = a[31] ^ b[31];

  always_comb begin
    special_next = 1'b1;
    special_result_next = CANONICAL_NAN;
    special_flags_next = 5'b0;
    if (sqrt_mode) begin
      signaling = a_nan && !a[22];
      if (a_nan) begin
        special_flags_next = {signaling, 4'b0};
      end else if (a_zero) begin
        special_result_next = a;
      end else if (a[31]) begin
        special_flags_next = 5'b10000;
      end else if (a_inf) begin
        special_result_next = a;
      end else begin
        special_next = 1'b0;
      end
    end else begin
      signaling = (a_nan && !a[22]) || (b_nan && !b[22]);
      if (a_nan || b_nan) begin
        special_flags_next = {signaling, 4'b0};
      end else if ((a_inf && b_inf) || (a_zero && b_zero)) begin
        special_flags_next = 5'b10000;
      end else if (a_inf) begin
        special_result_next = {quotient_sign, 31'h7f80_0000};
      end else if (b_inf || a_zero) begin
        special_result_next = {quotient_sign, 31'd0};
      end else if (b_zero) begin
        special_result_next = {quotient_sign, 31'h7f80_0000};
        special_flags_next = 5'b01000;
      end else begin
        special_next = 1'b0;
      end
    end
  end

  // Sequencing
  logic       running;
  logic [3:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      count <= 4'd0;
    end else begin
      done <= running && count == 4'd1;
      if (start) begin
        running <= 1'b1;
        count <= 4'(STEP_CYCLES);
      end else if (running) begin
        running <= count != 4'd1;
        count <= count - 4'd1;
      end
    end
  end

  assign busy = running || done;

  // Restoring steps. Division compares the remainder with the divisor and
  // doubles it afterwards. Square root brings in two radicand bits first and
  // compares with 4q + 1.
  logic         sqrt_q;
  logic [31:22] special_result_high;
  logic         special_invalid;
  logic         special_divide;
  logic [26:0]  remainder;
  logic [25:0]  operand;
  logic [25:0]  bits;
  logic [26:0]  remainder_mid;
  logic [25:0]  bits_mid;
  logic [26:0]  remainder_next;
  logic [25:0]  bits_next;

  function automatic logic [27:0] step(logic square_root, logic [26:0] rem, logic [25:0] root, logic [23:0] divisor, logic [1:0] pair);
    logic [28:0] trial;
    logic [28:0] subtrahend;
    logic [29:0] difference;
    logic        fits;
    logic [28:0] kept;
    if (square_root) begin
      trial = {rem, pair};
      subtrahend = {1'b0, root, 2'b01};
    end else begin
      trial = {2'b0, rem};
      subtrahend = {5'b0, divisor};
    end
    difference = {1'b0, trial} - {1'b0, subtrahend};
    fits = !difference[29];
    kept = fits ? difference[28:0] : trial;
    if (square_root) begin
      return {kept[26:0], fits};
    end
    return {kept[25:0], 1'b0, fits};
  endfunction

  logic [27:0] first;
  logic [27:0] second;

  assign first = step(sqrt_q, remainder, bits, operand[23:0], operand[25:24]);
  assign remainder_mid = first[27:1];
  assign bits_mid = {bits[24:0], first[0]};
  assign second = step(sqrt_q, remainder_mid, bits_mid, operand[23:0], operand[23:22]);
  assign remainder_next = second[27:1];
  assign bits_next = {bits_mid[24:0], second[0]};

  // Datapath registers. The operand register holds the divisor, or the
  // radicand shifting out two bits per step.
  always_ff @(posedge clk) begin
    if (start) begin
      sqrt_q <= sqrt_mode;
      remainder <= sqrt_mode ? 27'd0 : 27'(norm_a);
      operand <= sqrt_mode ? radicand : 26'(norm_b);
      bits <= 26'd0;
      sign <= !sqrt_mode && quotient_sign;
      exponent_limit <= sqrt_mode ? sqrt_limit : divide_limit;
      result_rm <= rm;
      result_tag <= tag;
      special <= special_next;
      special_result_high <= special_result_next[31:22];
      special_invalid <= special_flags_next[4];
      special_divide <= special_flags_next[3];
    end else if (running) begin
      remainder <= remainder_next;
      bits <= bits_next;
      if (sqrt_q) begin
        operand <= {operand[21:0], 4'b0};
      end
    end
  end

  // A special result is a NaN, an infinity or a zero, whose low 22 bits are zero
  assign quotient = bits;
  assign special_result = {special_result_high, 22'd0};
  assign special_flags = {special_invalid, special_divide, 3'b000};
  assign sticky = remainder != 27'd0;

endmodule
