// Normalizer and rounder of pipeline stage 3, shared by every arithmetic result.
// A magnitude bit i weighs 2^(i + limit - 202), so a left shift by the
// exponent limit puts 2^-149 at bit 53. The shift is the leading-zero count,
// or the limit where that is smaller, which leaves a subnormal result aligned
// to its own last place. The count may be one too large, so the shift keeps
// one bit above the magnitude and backs off by one where that bit is set.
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

  // Shift and exponent base
  logic       limit_negative;
  logic       count_fits;
  logic [6:0] shift;
  logic [9:0] exponent_base;
  logic       zero;

  assign limit_negative = exponent_limit[9];
  assign count_fits = !limit_negative && 10'(leading_zeros) <= exponent_limit;
  assign shift = count_fits ? leading_zeros : (limit_negative ? 7'd0 : exponent_limit[6:0]);
  assign exponent_base = exponent_limit - 10'(shift);
  assign zero = magnitude == 77'd0 && !sticky;

  // Normalization, with the one-bit correction
  logic [77:0] shifted;
  logic        over;
  logic [76:0] aligned;
  logic        normal;

  assign shifted = {1'b0, magnitude} << shift;
  assign over = shifted[77];
  assign aligned = over ? shifted[77:1] : shifted[76:0];
  assign normal = aligned[76];

  // Sticky bits from the magnitude before the shift: bit i lands at i + shift.
  // The correction only happens for an exact power of two, which has no
  // bits below its round bit either way.
  logic [51:0] below_round;
  logic [51:0] below_half;
  logic        sticky_bit;
  logic        sticky_below_half;

  for (genvar i = 0; i < 52; i++) begin : g_mask
    assign below_round[i] = 8'(i) + 8'(shift) <= 8'd51;
    assign below_half[i] = 8'(i) + 8'(shift) <= 8'd50;
  end

  assign sticky_bit = |(magnitude[51:0] & below_round) || sticky;
  assign sticky_below_half = |(magnitude[51:0] & below_half) || sticky;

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

  // Rounding
  logic [23:0] significand;
  logic        round_bit;
  logic        increment;
  logic [24:0] rounded;
  logic        inexact;

  assign significand = aligned[76:53];
  assign round_bit = aligned[52];
  assign increment = round_up(rm, sign, significand[0], round_bit, sticky_bit);
  assign rounded = increment ? 25'(significand) + 25'd1 : 25'(significand);
  assign inexact = round_bit || sticky_bit;

  // Exponent field: the base, one more after the correction, and the
  // leading and carry bits of the rounded significand, which the packed
  // format adds into the field
  logic [9:0] field_base;
  logic [9:0] field;
  logic       overflow;

  assign field_base = normal ? exponent_base + 10'(over) : 10'd0;
  assign field = field_base + 10'(rounded[24:23]);
  assign overflow = field >= 10'd255;

  // Tininess: below 2^-126 before rounding, unless rounding to 24 bits with
  // an unbounded exponent would carry up to 2^-126
  logic carries_up;
  logic tiny;

  assign carries_up = aligned[75] && (&aligned[74:52]) && round_up(rm, sign, aligned[52], aligned[51], sticky_below_half);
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
      result = {sign, field[7:0], rounded[22:0]};
      flags = {3'b000, tiny && inexact, inexact};
    end
  end

endmodule
