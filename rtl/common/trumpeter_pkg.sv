// Shared sizes and encodings of the tile and the array top
package trumpeter_pkg;

  // Local store depth, the tile's sizing parameter (8 to 24)
  localparam int STORE_DEPTH = 16;

  // Link and processor port FIFO depths
  localparam int LINK_FIFO_DEPTH = 4;
  localparam int LINK_CREDITS = 4;
  localparam int PORT_FIFO_DEPTH = 4;

  // Array geometry
  localparam int COLUMNS = 4;
  localparam int ROWS = 2;
  localparam int TILES = 8;

  // Dynamic message header fields
  localparam int HDR_KIND_MSB = 31;
  localparam int HDR_KIND_LSB = 30;
  localparam int HDR_X_MSB = 29;
  localparam int HDR_X_LSB = 28;
  localparam int HDR_Y = 27;
  localparam int HDR_SRC_MSB = 26;
  localparam int HDR_SRC_LSB = 23;
  localparam int HDR_OP_MSB = 22;
  localparam int HDR_OP_LSB = 19;
  localparam int HDR_LEN_MSB = 18;
  localparam int HDR_LEN_LSB = 14;
  localparam int HDR_PARAM_MSB = 13;
  localparam int HDR_PARAM_LSB = 0;

  // Destination kinds
  localparam logic [1:0] DEST_TILE = 2'd0;
  localparam logic [1:0] DEST_BANK = 2'd1;
  localparam logic [1:0] DEST_WEST = 2'd2;
  localparam logic [1:0] DEST_EAST = 2'd3;

  // Requester numbers
  localparam logic [3:0] SRC_W0 = 4'd8;
  localparam logic [3:0] SRC_W1 = 4'd9;
  localparam logic [3:0] SRC_E0 = 4'd10;
  localparam logic [3:0] SRC_E1 = 4'd11;
  localparam logic [3:0] SRC_REG_PORT = 4'd12;
  localparam int REQUESTERS = 13;

  // Message operations
  localparam logic [3:0] OP_LOAD = 4'd0;
  localparam logic [3:0] OP_STORE = 4'd1;
  localparam logic [3:0] OP_BLOCK_READ = 4'd2;
  localparam logic [3:0] OP_BLOCK_WRITE = 4'd3;
  localparam logic [3:0] OP_REFILL = 4'd4;
  localparam logic [3:0] OP_CONTROL = 4'd5;
  localparam logic [3:0] OP_LOAD_REPLY = 4'd8;
  localparam logic [3:0] OP_STORE_ACK = 4'd9;
  localparam logic [3:0] OP_BLOCK_DATA = 4'd10;
  localparam logic [3:0] OP_BLOCK_DONE = 4'd11;
  localparam logic [3:0] OP_REFILL_DATA = 4'd12;

  // Refill targets (header parameter bit 0)
  localparam logic REFILL_ISTORE = 1'b0;
  localparam logic REFILL_RSTORE = 1'b1;

  // Tile control registers (header parameter of a control message)
  localparam logic [3:0] CTL_CORE_RUN = 4'd0;
  localparam logic [3:0] CTL_CORE_PC = 4'd1;
  localparam logic [3:0] CTL_ROUTER_RUN = 4'd2;
  localparam logic [3:0] CTL_ROUTER_PC = 4'd3;

  // Static router ports, as crossbar sources and destinations
  localparam logic [2:0] SN_NONE = 3'd0;
  localparam logic [2:0] SN_N = 3'd1;
  localparam logic [2:0] SN_E = 3'd2;
  localparam logic [2:0] SN_S = 3'd3;
  localparam logic [2:0] SN_W = 3'd4;
  localparam logic [2:0] SN_P0 = 3'd5;
  localparam logic [2:0] SN_P1 = 3'd6;

  // Data address space (byte addresses)
  localparam int BANK_MSB = 13;
  localparam int BANK_LSB = 11;
  localparam int BANK_WORD_MSB = 10;
  localparam int BANK_WORD_LSB = 2;

  // FPU operations
  typedef enum logic [4:0] {
    FPU_FADD = 5'd0,
    FPU_FSUB = 5'd1,
    FPU_FMUL = 5'd2,
    FPU_FMADD = 5'd3,
    FPU_FMSUB = 5'd4,
    FPU_FNMSUB = 5'd5,
    FPU_FNMADD = 5'd6,
    FPU_FDIV = 5'd7,
    FPU_FSQRT = 5'd8,
    FPU_FSGNJ = 5'd9,
    FPU_FSGNJN = 5'd10,
    FPU_FSGNJX = 5'd11,
    FPU_FMIN = 5'd12,
    FPU_FMAX = 5'd13,
    FPU_FEQ = 5'd14,
    FPU_FLT = 5'd15,
    FPU_FLE = 5'd16,
    FPU_FCLASS = 5'd17,
    FPU_FCVT_W_S = 5'd18,
    FPU_FCVT_WU_S = 5'd19,
    FPU_FCVT_S_W = 5'd20,
    FPU_FCVT_S_WU = 5'd21
  } fpu_op_e;

  // Latency of every pipelined FPU operation, issue to result
  localparam int FPU_LATENCY = 4;

endpackage
