// Normalizer and rounder of pipeline stage 3, shared by every arithmetic result.
// A magnitude bit i weighs 2^(i + limit - 202), so a left shift by the
// exponent limit puts 2^-149 at bit 53. The shift is the leading-zero count,
// or the limit where that is smaller, which leaves a subnormal result aligned
// to its own last place. Tininess is judged after rounding, as RISC-V does.
module fpu_round (
  input  logic [76:0] magnitude,
  input  logic [6:0]  leading_zeros,
  input  logic        sticky,
  input  logic        sign,
  input  logic        zero_sign,
  input  logic [9:0]  exponent_limit,
  input  logic [2:0]  rm,
  output logic [31:0] result,
  output logic [4:0]  flags
);

  localparam logic [2:0] RNE = 3'd0;
  localparam logic [2:0] RTZ = 3'd1;
  localparam logic [2:0] RDN = 3'd2;
  localparam logic [2:0] RUP = 3'd3;
  localparam logic [2:0] RMM = 3'd4;

  // Shift and exponent
  logic       limit_negative;
  logic       normal;
  logic [6:0] shift;
  logic [9:0] exponent_base;
  logic       zero;

  assign limit_negative = exponent_limit[9];
  assign normal = !limit_negative && 10'(leading_zeros) <= exponent_limit;
  assign shift = normal ? leading_zeros : (limit_negative ? 7'd0 : exponent_limit[6:0]);
  assign exponent_base = normal ? exponent_limit - 10'(leading_zeros) : 10'd0;
  assign zero = leading_zeros == 7'd77 && !sticky;

  // Significand, round and sticky bits
  logic [76:0] shifted;
  logic [23:0] significand;
  logic        round_bit;
  logic        sticky_bit;

  assign shifted = magnitude << shift;
  assign significand = shifted[76:53];
  assign round_bit = shifted[52];
  assign sticky_bit = (|shifted[51:0]) || sticky;

  function automatic logic round_up(logic [2:0] mode, logic negative, logic lsb, logic half, logic rest);
    case (mode)
      RNE: return half && (rest || lsb);
      RTZ: return 1'b0;
      RDN: return negative && (half || rest);
      RUP: return !negative && (half || rest);
      RMM: return half;
      default: return 1'b0;
    endcase
  endfunction

  // Rounding. The leading bit of the significand adds into the exponent
  // field, which also carries a round-up past the last place.
  logic        increment;
  logic [32:0] packed_sum;
  logic        overflow;
  logic        inexact;

  assign increment = round_up(rm, sign, significand[0], round_bit, sticky_bit);
  assign packed_sum = {exponent_base, 23'b0} + 33'(significand) + 33'(increment);
  assign overflow = packed_sum[32:23] >= 10'd255;
  assign inexact = round_bit || sticky_bit;

  // Tininess: below 2^-126 before rounding, unless rounding to 24 bits with
  // an unbounded exponent would carry up to 2^-126
  logic just_below;
  logic carries_up;
  logic tiny;

  assign just_below = !limit_negative && 10'(leading_zeros) == exponent_limit + 10'd1;
  assign carries_up = just_below && (&shifted[75:52]) && round_up(rm, sign, shifted[52], shifted[51], (|shifted[50:0]) || sticky);
  assign tiny = !normal && !carries_up;

  // Overflow goes to infinity or to the largest finite number by direction
  logic overflow_to_max;

  assign overflow_to_max = rm == RTZ || (rm == RDN && !sign) || (rm == RUP && sign);

  always_comb begin
    if (zero) begin
      result = {zero_sign, 31'd0};
      flags = 5'b0;
    end else if (overflow) begin
      result = {sign, overflow_to_max ? 31'h7f7f_ffff : 31'h7f80_0000};
      flags = 5'b00101;
    end else begin
      result = {sign, packed_sum[30:0]};
      flags = {3'b000, tiny && inexact, inexact};
    end
  end

endmodule
