// Zfinx single-precision FPU with a fixed latency of four cycles.
// Operands are registered on issue. Stage 1 runs the FMA's multiply and
// alignment beside the single-cycle operations, stage 2 the FMA's addition,
// and stage 3 rounds into the output register. fdiv and fsqrt run on the
// iterative unit, which holds in_ready low and then feeds the rounder.
module fpu (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  trumpeter_pkg::fpu_op_e in_op,
  input  logic [2:0]             in_rm,
  input  logic [31:0]            in_a,
  input  logic [31:0]            in_b,
  input  logic [31:0]            in_c,
  input  logic [5:0]             in_tag,
  output logic                   in_ready,
  output logic                   busy,
  output logic                   out_valid,
  output logic [31:0]            out_result,
  output logic [4:0]             out_flags,
  output logic [5:0]             out_tag
);

  import trumpeter_pkg::*;

  // Input register, loaded straight from the ports
  logic        issue;
  logic        valid_0;
  fpu_op_e     op_0;
  logic [2:0]  rm_0;
  logic [31:0] a_0;
  logic [31:0] b_0;
  logic [31:0] c_0;
  logic [5:0]  tag_0;

  assign issue = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= issue;
    end
  end

  always_ff @(posedge clk) begin
    op_0 <= in_op;
    rm_0 <= in_rm;
    a_0 <= in_a;
    b_0 <= in_b;
    c_0 <= in_c;
    tag_0 <= in_tag;
  end

  // Decode
  logic fma_op;
  logic divsqrt_op;
  logic divsqrt_start;

  always_comb begin
    case (op_0)
      FPU_FADD, FPU_FSUB, FPU_FMUL, FPU_FMADD, FPU_FMSUB, FPU_FNMSUB, FPU_FNMADD, FPU_FCVT_S_W, FPU_FCVT_S_WU: fma_op = 1'b1;
      default: fma_op = 1'b0;
    endcase
  end

  assign divsqrt_op = op_0 == FPU_FDIV || op_0 == FPU_FSQRT;
  assign divsqrt_start = valid_0 && divsqrt_op;

  // Datapaths
  logic        fma_special;
  logic [31:0] fma_special_result;
  logic [4:0]  fma_special_flags;
  logic [76:0] fma_magnitude;
  logic [6:0]  fma_leading_zeros;
  logic        fma_sticky;
  logic        fma_sign;
  logic        fma_zero_sign;
  logic [9:0]  fma_limit;

  fpu_fma u_fma (
    .clk           (clk),
    .a             (a_0),
    .b             (b_0),
    .c             (c_0),
    .rm            (rm_0),
    .add_mode      (op_0 == FPU_FADD || op_0 == FPU_FSUB),
    .mul_mode      (op_0 == FPU_FMUL),
    .int_mode      (op_0 == FPU_FCVT_S_W || op_0 == FPU_FCVT_S_WU),
    .int_unsigned  (op_0 == FPU_FCVT_S_WU),
    .negate_product(op_0 == FPU_FNMSUB || op_0 == FPU_FNMADD),
    .negate_addend (op_0 == FPU_FSUB || op_0 == FPU_FMSUB || op_0 == FPU_FNMADD),
    .special       (fma_special),
    .special_result(fma_special_result),
    .special_flags (fma_special_flags),
    .magnitude     (fma_magnitude),
    .leading_zeros (fma_leading_zeros),
    .sticky        (fma_sticky),
    .sign          (fma_sign),
    .zero_sign     (fma_zero_sign),
    .exponent_limit(fma_limit)
  );

  logic [31:0] misc_result;
  logic [4:0]  misc_flags;

  fpu_misc u_misc (
    .op    (op_0),
    .rm    (rm_0),
    .a     (a_0),
    .b     (b_0),
    .result(misc_result),
    .flags (misc_flags)
  );

  logic        divsqrt_busy;
  logic        divsqrt_done;
  logic [25:0] divsqrt_quotient;
  logic        divsqrt_sticky;
  logic        divsqrt_sign;
  logic [9:0]  divsqrt_limit;
  logic [2:0]  divsqrt_rm;
  logic [5:0]  divsqrt_tag;
  logic        divsqrt_special;
  logic [31:0] divsqrt_special_result;
  logic [4:0]  divsqrt_special_flags;

  fpu_divsqrt u_divsqrt (
    .clk           (clk),
    .rst           (rst),
    .start         (divsqrt_start),
    .sqrt_mode     (op_0 == FPU_FSQRT),
    .rm            (rm_0),
    .tag           (tag_0),
    .a             (a_0),
    .b             (b_0),
    .busy          (divsqrt_busy),
    .done          (divsqrt_done),
    .quotient      (divsqrt_quotient),
    .sticky        (divsqrt_sticky),
    .sign          (divsqrt_sign),
    .exponent_limit(divsqrt_limit),
    .result_rm     (divsqrt_rm),
    .result_tag    (divsqrt_tag),
    .special       (divsqrt_special),
    .special_result(divsqrt_special_result),
    .special_flags (divsqrt_special_flags)
  );

  // Stage-1 register. Results that need no rounding travel as early results,
  // with the flags they can raise (NV and NX, and DZ from a divide).
  logic        valid_1;
  logic [5:0]  tag_1;
  logic [2:0]  rm_1;
  logic        early_1;
  logic [31:0] early_result_1;
  logic        early_invalid_1;
  logic        early_inexact_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0 && !divsqrt_op;
    end
  end

  always_ff @(posedge clk) begin
    tag_1 <= tag_0;
    rm_1 <= rm_0;
    early_1 <= !fma_op || fma_special;
    early_result_1 <= fma_op ? fma_special_result : misc_result;
    early_invalid_1 <= fma_op ? fma_special_flags[4] : misc_flags[4];
    early_inexact_1 <= !fma_op && misc_flags[0];
  end

  // Stage-2 register. The iterative unit takes it over when it finishes,
  // which is safe because nothing has issued since the divide.
  logic        valid_2;
  logic        divsqrt_2;
  logic [5:0]  tag_2;
  logic [2:0]  rm_2;
  logic        early_2;
  logic [31:0] early_result_2;
  logic        early_invalid_2;
  logic        early_divide_2;
  logic        early_inexact_2;
  logic [76:0] magnitude_2;
  logic [6:0]  leading_zeros_2;
  logic        sticky_2;
  logic        sign_2;
  logic        zero_sign_2;
  logic [9:0]  limit_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      divsqrt_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1 || divsqrt_done;
      divsqrt_2 <= divsqrt_done;
    end
  end

  always_ff @(posedge clk) begin
    if (divsqrt_done) begin
      tag_2 <= divsqrt_tag;
      rm_2 <= divsqrt_rm;
      early_2 <= divsqrt_special;
      early_result_2 <= divsqrt_special_result;
      early_invalid_2 <= divsqrt_special_flags[4];
      early_divide_2 <= divsqrt_special_flags[3];
      early_inexact_2 <= 1'b0;
      magnitude_2 <= {51'd0, divsqrt_quotient};
      leading_zeros_2 <= divsqrt_quotient[25] ? 7'd51 : 7'd52;
      sticky_2 <= divsqrt_sticky;
      sign_2 <= divsqrt_sign;
      zero_sign_2 <= 1'b0;
      limit_2 <= divsqrt_limit;
    end else begin
      tag_2 <= tag_1;
      rm_2 <= rm_1;
      early_2 <= early_1;
      early_result_2 <= early_result_1;
      early_invalid_2 <= early_invalid_1;
      early_divide_2 <= 1'b0;
      early_inexact_2 <= early_inexact_1;
      magnitude_2 <= fma_magnitude;
      leading_zeros_2 <= fma_leading_zeros;
      sticky_2 <= fma_sticky;
      sign_2 <= fma_sign;
      zero_sign_2 <= fma_zero_sign;
      limit_2 <= fma_limit;
    end
  end

  // Stage 3: rounding into the output register
  logic [31:0] rounded_result;
  logic [4:0]  rounded_flags;

  fpu_round u_round (
    .magnitude     (magnitude_2),
    .leading_zeros (leading_zeros_2),
    .sticky        (sticky_2),
    .sign          (sign_2),
    .zero_sign     (zero_sign_2),
    .exponent_limit(limit_2),
    .rm            (rm_2),
    .result        (rounded_result),
    .flags         (rounded_flags)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag_2;
    out_result <= early_2 ? early_result_2 : rounded_result;
    out_flags <= early_2 ? {early_invalid_2, early_divide_2, 2'b00, early_inexact_2} : rounded_flags;
  end

  // Issue control: fdiv and fsqrt hold off issue from the cycle after they
  // issue until their result is in the output register
  assign in_ready = !rst && !divsqrt_start && !divsqrt_busy && !divsqrt_2;
  assign busy = valid_0 || valid_1 || valid_2 || out_valid || divsqrt_busy;

endmodule
