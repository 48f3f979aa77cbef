// Instruction decoder for RV32I, the core's CSRs and Zfinx
module core_decode
  import trumpeter_pkg::*;
(
  input  logic [31:0] instr,
  output logic        illegal,
  output logic        a_from_rs1,
  output logic        a_is_pc,
  output logic        b_from_rs2,
  output logic        b_is_link,
  output logic        b_is_csr,
  output logic        c_from_register,
  output logic [4:0]  c_index,
  output logic [31:0] immediate,
  output logic        writes_rd,
  output logic [2:0]  alu_funct3,
  output logic        alu_alternate,
  output logic        alu_subtract,
  output logic        alu_unsigned,
  output logic        alu_pass_b,
  output logic        is_load,
  output logic        is_store,
  output logic        is_branch,
  output logic        is_jalr,
  output logic        jump_misaligned,
  output logic        is_fpu,
  output fpu_op_e     fpu_operation,
  output logic [2:0]  fpu_rounding,
  output logic        fpu_iterative,
  output logic        is_csr,
  output logic        csr_writes,
  output logic [4:0]  csr_select,
  output logic        is_fence,
  output logic        is_system_stop
);

  localparam logic [6:0] OPCODE_LOAD = 7'b0000011;
  localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_AUIPC = 7'b0010111;
  localparam logic [6:0] OPCODE_STORE = 7'b0100011;
  localparam logic [6:0] OPCODE_OP = 7'b0110011;
  localparam logic [6:0] OPCODE_LUI = 7'b0110111;
  localparam logic [6:0] OPCODE_MADD = 7'b1000011;
  localparam logic [6:0] OPCODE_MSUB = 7'b1000111;
  localparam logic [6:0] OPCODE_NMSUB = 7'b1001011;
  localparam logic [6:0] OPCODE_NMADD = 7'b1001111;
  localparam logic [6:0] OPCODE_OP_FP = 7'b1010011;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_JALR = 7'b1100111;
  localparam logic [6:0] OPCODE_JAL = 7'b1101111;
  localparam logic [6:0] OPCODE_SYSTEM = 7'b1110011;

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [4:0]  rs1;
  logic [4:0]  rs2;
  logic [4:0]  rs3;
  logic [31:0] immediate_i;
  logic [31:0] immediate_s;
  logic [31:0] immediate_u;
  logic [11:0] csr_address;
  logic        rounding_valid;
  logic        fp_single;
  logic        fp_uses_rounding;

  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];
  assign rs1 = instr[19:15];
  assign rs2 = instr[24:20];
  assign rs3 = instr[31:27];
  assign immediate_i = {{20{instr[31]}}, instr[31:20]};
  assign immediate_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
  assign immediate_u = {instr[31:12], 12'b0};
  assign csr_address = instr[31:20];
  assign rounding_valid = (funct3 != 3'b101) & (funct3 != 3'b110);
  assign fp_single = (instr[26:25] == 2'b00);

  always_comb begin
    illegal = 1'b0;
    a_from_rs1 = 1'b0;
    a_is_pc = 1'b0;
    b_from_rs2 = 1'b0;
    b_is_link = 1'b0;
    b_is_csr = 1'b0;
    c_from_register = 1'b0;
    c_index = rs3;
    immediate = immediate_i;
    writes_rd = 1'b0;
    alu_funct3 = 3'b000;
    alu_alternate = 1'b0;
    alu_subtract = 1'b0;
    alu_unsigned = 1'b0;
    alu_pass_b = 1'b0;
    is_load = 1'b0;
    is_store = 1'b0;
    is_branch = 1'b0;
    is_jalr = 1'b0;
    jump_misaligned = 1'b0;
    is_fpu = 1'b0;
    fpu_operation = FPU_FADD;
    fp_uses_rounding = 1'b0;
    fpu_iterative = 1'b0;
    is_csr = 1'b0;
    csr_writes = 1'b0;
    csr_select = 5'b00000;
    is_fence = 1'b0;
    is_system_stop = 1'b0;

    unique case (opcode)
      OPCODE_LUI: begin
        immediate = immediate_u;
        alu_pass_b = 1'b1;
        writes_rd = 1'b1;
      end

      OPCODE_AUIPC: begin
        a_is_pc = 1'b1;
        immediate = immediate_u;
        writes_rd = 1'b1;
      end

      OPCODE_JAL: begin
        jump_misaligned = instr[21];
        b_is_link = 1'b1;
        alu_pass_b = 1'b1;
        writes_rd = 1'b1;
      end

      OPCODE_JALR: begin
        a_from_rs1 = 1'b1;
        b_is_link = 1'b1;
        alu_pass_b = 1'b1;
        writes_rd = 1'b1;
        is_jalr = 1'b1;
        illegal = (funct3 != 3'b000);
      end

      OPCODE_BRANCH: begin
        a_from_rs1 = 1'b1;
        b_from_rs2 = 1'b1;
        alu_subtract = 1'b1;
        alu_unsigned = funct3[1];
        is_branch = 1'b1;
        jump_misaligned = instr[8];
        illegal = (funct3[2:1] == 2'b01);
      end

      OPCODE_LOAD: begin
        a_from_rs1 = 1'b1;
        writes_rd = 1'b1;
        is_load = 1'b1;
        illegal = (funct3 == 3'b011) | (funct3[2:1] == 2'b11);
      end

      OPCODE_STORE: begin
        a_from_rs1 = 1'b1;
        c_from_register = 1'b1;
        c_index = rs2;
        immediate = immediate_s;
        is_store = 1'b1;
        illegal = (funct3[2] | (funct3[1:0] == 2'b11));
      end

      OPCODE_OP_IMM: begin
        a_from_rs1 = 1'b1;
        writes_rd = 1'b1;
        alu_funct3 = funct3;
        alu_alternate = (funct3 == 3'b101) & instr[30];
        alu_subtract = (funct3[2:1] == 2'b01);
        alu_unsigned = (funct3 == 3'b011);
        if (funct3 == 3'b001) begin
          illegal = (funct7 != 7'b0000000);
        end else if (funct3 == 3'b101) begin
          illegal = (funct7 != 7'b0000000) & (funct7 != 7'b0100000);
        end
      end

      OPCODE_OP: begin
        a_from_rs1 = 1'b1;
        b_from_rs2 = 1'b1;
        writes_rd = 1'b1;
        alu_funct3 = funct3;
        alu_alternate = instr[30];
        alu_subtract = ((funct3 == 3'b000) & instr[30]) | (funct3[2:1] == 2'b01);
        alu_unsigned = (funct3 == 3'b011);
        if (funct7 == 7'b0100000) begin
          illegal = (funct3 != 3'b000) & (funct3 != 3'b101);
        end else begin
          illegal = (funct7 != 7'b0000000);
        end
      end

      OPCODE_MISC_MEM: begin
        is_fence = 1'b1;
        illegal = (funct3 != 3'b000);
      end

      OPCODE_SYSTEM: begin
        if (funct3 == 3'b000) begin
          is_system_stop = (instr == 32'h0000_0073) | (instr == 32'h0010_0073);
          illegal = ~is_system_stop;
        end else begin
          is_csr = 1'b1;
          writes_rd = 1'b1;
          b_is_csr = 1'b1;
          alu_pass_b = 1'b1;
          c_from_register = ~funct3[2];
          c_index = rs1;
          csr_writes = (funct3[1:0] == 2'b01) | (rs1 != 5'd0);
          csr_select[0] = (csr_address == 12'h001);
          csr_select[1] = (csr_address == 12'h002);
          csr_select[2] = (csr_address == 12'h003);
          csr_select[3] = (csr_address == 12'hC00);
          csr_select[4] = (csr_address == 12'hC80);
          illegal = (funct3 == 3'b100) | (csr_select == 5'b00000) | ((csr_select[4:3] != 2'b00) & csr_writes);
        end
      end

      OPCODE_MADD, OPCODE_MSUB, OPCODE_NMSUB, OPCODE_NMADD: begin
        a_from_rs1 = 1'b1;
        b_from_rs2 = 1'b1;
        c_from_register = 1'b1;
        writes_rd = 1'b1;
        is_fpu = 1'b1;
        fp_uses_rounding = 1'b1;
        unique case (opcode[3:2])
          2'b00: fpu_operation = FPU_FMADD;
          2'b01: fpu_operation = FPU_FMSUB;
          2'b10: fpu_operation = FPU_FNMSUB;
          default: fpu_operation = FPU_FNMADD;
        endcase
        illegal = ~fp_single | ~rounding_valid;
      end

      OPCODE_OP_FP: begin
        a_from_rs1 = 1'b1;
        writes_rd = 1'b1;
        is_fpu = 1'b1;
        unique case (instr[31:27])
          5'b00000: begin
            fpu_operation = FPU_FADD;
            b_from_rs2 = 1'b1;
            fp_uses_rounding = 1'b1;
          end
          5'b00001: begin
            fpu_operation = FPU_FSUB;
            b_from_rs2 = 1'b1;
            fp_uses_rounding = 1'b1;
          end
          5'b00010: begin
            fpu_operation = FPU_FMUL;
            b_from_rs2 = 1'b1;
            fp_uses_rounding = 1'b1;
          end
          5'b00011: begin
            fpu_operation = FPU_FDIV;
            b_from_rs2 = 1'b1;
            fp_uses_rounding = 1'b1;
            fpu_iterative = 1'b1;
          end
          5'b01011: begin
            fpu_operation = FPU_FSQRT;
            fp_uses_rounding = 1'b1;
            fpu_iterative = 1'b1;
            illegal = (rs2 != 5'd0);
          end
          5'b00100: begin
            b_from_rs2 = 1'b1;
            unique case (funct3)
              3'b000: fpu_operation = FPU_FSGNJ;
              3'b001: fpu_operation = FPU_FSGNJN;
              default: fpu_operation = FPU_FSGNJX;
            endcase
            illegal = (funct3[2] | (funct3[1:0] == 2'b11));
          end
          5'b00101: begin
            b_from_rs2 = 1'b1;
            fpu_operation = funct3[0] ? FPU_FMAX : FPU_FMIN;
            illegal = (funct3[2:1] != 2'b00);
          end
          5'b10100: begin
            b_from_rs2 = 1'b1;
            unique case (funct3)
              3'b010: fpu_operation = FPU_FEQ;
              3'b001: fpu_operation = FPU_FLT;
              default: fpu_operation = FPU_FLE;
            endcase
            illegal = (funct3[2] | (funct3[1:0] == 2'b11));
          end
          5'b11000: begin
            fpu_operation = rs2[0] ? FPU_FCVT_WU_S : FPU_FCVT_W_S;
            fp_uses_rounding = 1'b1;
            illegal = (rs2[4:1] != 4'd0);
          end
          5'b11010: begin
            fpu_operation = rs2[0] ? FPU_FCVT_S_WU : FPU_FCVT_S_W;
            fp_uses_rounding = 1'b1;
            illegal = (rs2[4:1] != 4'd0);
          end
          5'b11100: begin
            fpu_operation = FPU_FCLASS;
            illegal = (funct3 != 3'b001) | (rs2 != 5'd0);
          end
          default: begin
            illegal = 1'b1;
          end
        endcase
        if (~fp_single | (fp_uses_rounding & ~rounding_valid)) begin
          illegal = 1'b1;
        end
      end

      default: begin
        illegal = 1'b1;
      end
    endcase
  end

  assign fpu_rounding = fp_uses_rounding ? funct3 : 3'b000;

endmodule
