// Integer ALU of the execute stage, with the compare used by branches
module core_alu (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [2:0]  funct3,
  input  logic        alternate,
  input  logic        subtract,
  input  logic        unsigned_compare,
  input  logic        pass_b,
  output logic [31:0] result,
  output logic        less,
  output logic        equal
);

  logic [32:0] a_extended;
  logic [32:0] b_extended;
  logic [32:0] sum;
  logic [31:0] shift_left;
  logic [31:0] shift_right;

  // One 33-bit adder serves add, sub, slt, sltu and the branch compares.
  // The extra bit is the sign or zero extension, so bit 32 of a - b is the
  // less-than result with no overflow case.
  assign a_extended = {a[31] & ~unsigned_compare, a};
  assign b_extended = {b[31] & ~unsigned_compare, b};
  assign sum = a_extended + (b_extended ^ {33{subtract}}) + {32'd0, subtract};
  assign less = sum[32];
  assign equal = (a == b);

  // Shifts
  assign shift_left = a << b[4:0];
  assign shift_right = 32'($signed({alternate & a[31], a}) >>> b[4:0]);

  // Result select
  always_comb begin
    unique case (funct3)
      3'b000: result = sum[31:0];
      3'b001: result = shift_left;
      3'b010: result = {31'd0, less};
      3'b011: result = {31'd0, less};
      3'b100: result = a ^ b;
      3'b101: result = shift_right;
      3'b110: result = a | b;
      default: result = a & b;
    endcase
    if (pass_b) begin
      result = b;
    end
  end

endmodule
