// Single-cycle FPU operations: sign injection, min and max, compares, classify
// and the float to integer conversions. The conversion shifts the significand
// right to the integer's last place, rounds with one increment that also
// negates, and saturates out-of-range results as RISC-V specifies.
module fpu_misc (
  input  trumpeter_pkg::fpu_op_e op,
  input  logic [2:0]             rm,
  input  logic [31:0]            a,
  input  logic [31:0]            b,
  output logic [31:0]            result,
  output logic [4:0]             flags
);

  import trumpeter_pkg::*;

  localparam logic [31:0] CANONICAL_NAN = 32'h7fc0_0000;
  localparam logic [2:0] RNE = 3'd0;
  localparam logic [2:0] RTZ = 3'd1;
  localparam logic [2:0] RDN = 3'd2;
  localparam logic [2:0] RUP = 3'd3;
  localparam logic [2:0] RMM = 3'd4;

  // Operand classes
  logic a_exp_max;
  logic b_exp_max;
  logic a_exp_zero;
  logic a_frac_zero;
  logic a_nan;
  logic b_nan;
  logic a_signaling;
  logic b_signaling;
  logic any_nan;
  logic any_signaling;

  assign a_exp_max = a[30:23] == 8'hff;
  assign b_exp_max = b[30:23] == 8'hff;
  assign a_exp_zero = a[30:23] == 8'h00;
  assign a_frac_zero = a[22:0] == 23'd0;
  assign a_nan = a_exp_max && !a_frac_zero;
  assign b_nan = b_exp_max && b[22:0] != 23'd0;
  assign a_signaling = a_nan && !a[22];
  assign b_signaling = b_nan && !b[22];
  assign any_nan = a_nan || b_nan;
  assign any_signaling = a_signaling || b_signaling;

  // Ordering, with -0 below +0 for min and max
  logic magnitude_less;
  logic both_zero;
  logic identical;
  logic less;
  logic equal;

  assign magnitude_less = a[30:0] < b[30:0];
  assign both_zero = (a[30:0] | b[30:0]) == 31'd0;
  assign identical = a == b;

  always_comb begin
    case ({a[31], b[31]})
      2'b10: less = 1'b1;
      2'b01: less = 1'b0;
      2'b00: less = magnitude_less;
      default: less = !magnitude_less && a[30:0] != b[30:0];
    endcase
  end

  assign equal = identical || both_zero;

  // Min and max
  logic        take_b;
  logic [31:0] min_max;

  assign take_b = (op == FPU_FMAX) ? less : !less;

  always_comb begin
    if (a_nan && b_nan) begin
      min_max = CANONICAL_NAN;
    end else if (a_nan) begin
      min_max = b;
    end else if (b_nan) begin
      min_max = a;
    end else begin
      min_max = take_b ? b : a;
    end
  end

  // Compares
  logic compare_true;

  always_comb begin
    case (op)
      FPU_FEQ: compare_true = equal;
      FPU_FLT: compare_true = less && !both_zero;
      default: compare_true = less || equal;
    endcase
  end

  // Classify
  logic [9:0] class_mask;

  assign class_mask[0] = a[31] && a_exp_max && a_frac_zero;
  assign class_mask[1] = a[31] && !a_exp_max && !a_exp_zero;
  assign class_mask[2] = a[31] && a_exp_zero && !a_frac_zero;
  assign class_mask[3] = a[31] && a_exp_zero && a_frac_zero;
  assign class_mask[4] = !a[31] && a_exp_zero && a_frac_zero;
  assign class_mask[5] = !a[31] && a_exp_zero && !a_frac_zero;
  assign class_mask[6] = !a[31] && !a_exp_max && !a_exp_zero;
  assign class_mask[7] = !a[31] && a_exp_max && a_frac_zero;
  assign class_mask[8] = a_signaling;
  assign class_mask[9] = a_nan && a[22];

  // Float to integer: value = {sig, 8'b0} >> (158 - exponent)
  logic        to_unsigned;
  logic [23:0] significand;
  logic [8:0]  right_shift;
  logic        too_big;
  logic [5:0]  shift;
  logic [32:0] aligned;
  logic [23:0] lost_mask;
  logic [31:0] integer_part;
  logic        half;
  logic        rest;
  logic        negative;
  logic        increment;
  logic [32:0] rounded;
  logic        fits;
  logic [31:0] saturated;

  assign to_unsigned = op == FPU_FCVT_WU_S;
  assign significand = {!a_exp_zero, a[22:0]};
  assign right_shift = 9'd158 - 9'(a[30:23]);
  assign too_big = right_shift[8];
  assign shift = right_shift > 9'd33 ? 6'd33 : right_shift[5:0];
  assign aligned = {significand, 9'b0} >> shift;
  assign integer_part = aligned[32:1];
  assign half = aligned[0];

  // Significand bits that fall below the half bit, r - 9 of them
  for (genvar i = 0; i < 24; i++) begin : g_lost
    assign lost_mask[i] = 9'(i) + 9'd9 < right_shift;
  end

  assign rest = |(significand & lost_mask);
  assign negative = a[31];

  always_comb begin
    case (rm)
      RNE: increment = half && (rest || integer_part[0]);
      RTZ: increment = 1'b0;
      RDN: increment = negative && (half || rest);
      RUP: increment = !negative && (half || rest);
      RMM: increment = half;
      default: increment = 1'b0;
    endcase
  end

  // One increment gives -(integer + increment) for a negative input
  assign rounded = ({1'b0, integer_part} ^ {33{negative}}) + 33'(increment ^ negative);

  always_comb begin
    if (too_big || a_nan) begin
      fits = 1'b0;
    end else if (to_unsigned) begin
      fits = negative ? (integer_part == 32'd0 && !increment) : !(&integer_part && increment);
    end else if (negative) begin
      fits = !integer_part[31] || (integer_part[30:0] == 31'd0 && !increment);
    end else begin
      fits = !integer_part[31] && !(&integer_part[30:0] && increment);
    end
  end

  always_comb begin
    if (negative && !a_nan) begin
      saturated = to_unsigned ? 32'h0000_0000 : 32'h8000_0000;
    end else begin
      saturated = to_unsigned ? 32'hffff_ffff : 32'h7fff_ffff;
    end
  end

  // Result choice
  always_comb begin
    result = 32'd0;
    flags = 5'b0;
    case (op)
      FPU_FSGNJ: result = {b[31], a[30:0]};
      FPU_FSGNJN: result = {!b[31], a[30:0]};
      FPU_FSGNJX: result = {a[31] ^ b[31], a[30:0]};
      FPU_FMIN, FPU_FMAX: begin
        result = min_max;
        flags = {any_signaling, 4'b0};
      end
      FPU_FEQ: begin
        result = {31'd0, compare_true && !any_nan};
        flags = {any_signaling, 4'b0};
      end
      FPU_FLT, FPU_FLE: begin
        result = {31'd0, compare_true && !any_nan};
        flags = {any_nan, 4'b0};
      end
      FPU_FCLASS: result = {22'd0, class_mask};
      FPU_FCVT_W_S, FPU_FCVT_WU_S: begin
        result = fits ? rounded[31:0] : saturated;
        flags = fits ? {4'b0, half || rest} : 5'b10000;
      end
      default: begin
        result = 32'd0;
        flags = 5'b0;
      end
    endcase
  end

endmodule
