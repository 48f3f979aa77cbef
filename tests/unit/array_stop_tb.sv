// Array bench of an outside stop, and of a reset, that falls while a tile's
// FPU result for its x31 command queue is in flight (core specification, FPU
// results: a result left in flight by an outside stop is dropped). Tile 0 runs
// a loop that keeps an fdiv to x31 in flight in most cycles; the host stops it,
// or resets the array, at a different moment in each round, and starts a
// second program whose first port write is an ALU write to x31. That program
// must end with ecall and leave its marker in data bank 0. Everything is read
// at the ports of array_top, through the register port.
`timescale 1ns/1ps
module array_stop_tb;

  localparam realtime RP_PERIOD_NS = 9.974;
  localparam int RESET_CYCLES = 40;
  localparam int ROUNDS = 8;
  localparam int WATCHDOG_CYCLES = 60000;

  // Register port addresses (interface, Register port)
  localparam logic [15:0] CODE_ROW0 = 16'h1000;
  localparam logic [15:0] TILE0_RUN = 16'h2000;
  localparam logic [15:0] TILE0_PC = 16'h2001;
  localparam logic [15:0] STATUS = 16'h4000;
  localparam logic [15:0] MARKER_WORD = 16'h0010;

  localparam logic [31:0] MARKER = 32'h5a5a_c3c3;
  localparam int SECOND_PC = 32'h100;

  // Clocks
  real period_ns;
  logic clk;
  logic rp_clk;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    rp_clk = 1'b0;
    #0.613;
    forever begin
      #(RP_PERIOD_NS / 2.0);
      rp_clk = ~rp_clk;
    end
  end

  // Device under test; the edge links stay idle and return no credit
  logic        rst_n = 1'b0;
  logic        rp_rst_n = 1'b0;
  logic        rp_req;
  logic        rp_we;
  logic [15:0] rp_addr;
  logic [31:0] rp_wdata;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        rp_err;
  logic [31:0] w0_sn_in_data = '0;
  logic        w0_sn_in_valid = 1'b0;
  logic        w0_sn_in_credit;
  logic [31:0] w0_sn_out_data;
  logic        w0_sn_out_valid;
  logic        w0_sn_out_credit = 1'b0;
  logic [31:0] w0_dn_in_data = '0;
  logic        w0_dn_in_valid = 1'b0;
  logic        w0_dn_in_credit;
  logic [31:0] w0_dn_out_data;
  logic        w0_dn_out_valid;
  logic        w0_dn_out_credit = 1'b0;
  logic [31:0] w1_sn_in_data = '0;
  logic        w1_sn_in_valid = 1'b0;
  logic        w1_sn_in_credit;
  logic [31:0] w1_sn_out_data;
  logic        w1_sn_out_valid;
  logic        w1_sn_out_credit = 1'b0;
  logic [31:0] w1_dn_in_data = '0;
  logic        w1_dn_in_valid = 1'b0;
  logic        w1_dn_in_credit;
  logic [31:0] w1_dn_out_data;
  logic        w1_dn_out_valid;
  logic        w1_dn_out_credit = 1'b0;
  logic [31:0] e0_sn_in_data = '0;
  logic        e0_sn_in_valid = 1'b0;
  logic        e0_sn_in_credit;
  logic [31:0] e0_sn_out_data;
  logic        e0_sn_out_valid;
  logic        e0_sn_out_credit = 1'b0;
  logic [31:0] e0_dn_in_data = '0;
  logic        e0_dn_in_valid = 1'b0;
  logic        e0_dn_in_credit;
  logic [31:0] e0_dn_out_data;
  logic        e0_dn_out_valid;
  logic        e0_dn_out_credit = 1'b0;
  logic [31:0] e1_sn_in_data = '0;
  logic        e1_sn_in_valid = 1'b0;
  logic        e1_sn_in_credit;
  logic [31:0] e1_sn_out_data;
  logic        e1_sn_out_valid;
  logic        e1_sn_out_credit = 1'b0;
  logic [31:0] e1_dn_in_data = '0;
  logic        e1_dn_in_valid = 1'b0;
  logic        e1_dn_in_credit;
  logic [31:0] e1_dn_out_data;
  logic        e1_dn_out_valid;
  logic        e1_dn_out_credit = 1'b0;
  logic        w0_rst_n;
  logic        w1_rst_n;
  logic        e0_rst_n;
  logic        e1_rst_n;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [64:0] scan_in = '0;
  logic [64:0] scan_out;
  logic        bist_mode = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  array_top dut (.*);

  reg_port_host host (
    .rp_clk(rp_clk), .rp_rst_n(rp_rst_n), .rp_req(rp_req), .rp_we(rp_we), .rp_addr(rp_addr),
    .rp_wdata(rp_wdata), .rp_ack(rp_ack), .rp_rdata(rp_rdata), .rp_err(rp_err)
  );

  int errors = 0;
  longint cycle = 0;

  // No program here uses an edge link, and BIST never runs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1) begin
      if ({w0_sn_out_valid, w0_dn_out_valid, w1_sn_out_valid, w1_dn_out_valid,
           e0_sn_out_valid, e0_dn_out_valid, e1_sn_out_valid, e1_dn_out_valid} !== 8'd0) begin
        $display("ERROR cycle %0d: an edge link sent a word", cycle);
        errors++;
      end
      if ({bist_done, bist_fail} !== 2'b00) begin
        $display("ERROR cycle %0d: BIST outputs %b %b without bist_mode", cycle, bist_done, bist_fail);
        errors++;
      end
    end
  end

  // RV32I and Zfinx encodings
  function automatic logic [31:0] lui(input logic [4:0] rd, input logic [19:0] upper);
    return {upper, rd, 7'b0110111};
  endfunction

  function automatic logic [31:0] addi(input logic [4:0] rd, input logic [4:0] rs1, input logic [11:0] imm);
    return {imm, rs1, 3'b000, rd, 7'b0010011};
  endfunction

  function automatic logic [31:0] add(input logic [4:0] rd, input logic [4:0] rs1, input logic [4:0] rs2);
    return {7'd0, rs2, rs1, 3'b000, rd, 7'b0110011};
  endfunction

  function automatic logic [31:0] fdiv(input logic [4:0] rd, input logic [4:0] rs1, input logic [4:0] rs2);
    return {7'b0001100, rs2, rs1, 3'b000, rd, 7'b1010011};
  endfunction

  function automatic logic [31:0] sw(input logic [4:0] rs2, input logic [4:0] rs1, input logic [11:0] imm);
    return {imm[11:5], rs2, rs1, 3'b010, imm[4:0], 7'b0100011};
  endfunction

  function automatic logic [31:0] jal(input logic [4:0] rd, input int offset);
    logic [20:0] o;
    o = 21'(offset);
    return {o[20], o[10:1], o[11], o[19:12], rd, 7'b1101111};
  endfunction

  localparam logic [31:0] ECALL = 32'h0000_0073;

  // The first program: 0.0 / 1.0 is +0, which as an x31 command reads one
  // word at byte 0 of data bank 0. Each fdiv issues as soon as the one before
  // has pushed, and the loop then pops that one's word and completion, so an
  // fdiv to x31 is in flight in most cycles.
  // The second program: an ALU write to x31 (the same command), then the
  // marker into data bank 0, word 16, and ecall.
  logic [31:0] program_words [$];

  task automatic load_programs();
    program_words = '{lui(2, 20'h3f800), fdiv(31, 0, 2), fdiv(31, 0, 2), add(0, 30, 0), add(0, 31, 0),
                      jal(0, -12)};
    foreach (program_words[i]) host.write(CODE_ROW0 + 16'(i), program_words[i]);
    program_words = '{lui(5, 20'h5a5ac), addi(5, 5, 12'h3c3), add(31, 0, 0), sw(5, 0, 12'h040), ECALL};
    foreach (program_words[i]) host.write(CODE_ROW0 + 16'(SECOND_PC / 4 + i), program_words[i]);
  endtask

  task automatic reset_array(input bit port_too);
    @(posedge clk);
    #0.37;
    rst_n = 1'b0;
    if (port_too) rp_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.37;
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    while ({w0_rst_n, w1_rst_n, e0_rst_n, e1_rst_n} !== 4'hf) @(posedge clk);
    repeat (4) @(posedge rp_clk);
  endtask

  task automatic start_tile0(input logic [31:0] pc);
    host.write(TILE0_PC, pc);
    host.write(TILE0_RUN, 32'd1);
  endtask

  // One round: the first program runs, then a stop or a reset after
  // delay_cycles, then the second program
  task automatic run_round(input int round, input bit by_reset, input int delay_cycles);
    int earlier;
    string what;
    if (by_reset) begin
      what = "reset";
    end else begin
      what = "stop";
    end
    earlier = errors + host.errors;
    reset_array(1'b0);
    host.write(MARKER_WORD, 32'd0);
    start_tile0(32'd0);
    host.check(STATUS, 32'h0000_0001);
    repeat (delay_cycles) @(posedge clk);
    if (by_reset) begin
      reset_array(1'b0);
    end else begin
      host.write(TILE0_RUN, 32'd0);
      host.check(STATUS, 32'h0000_0000);
    end
    start_tile0(SECOND_PC);
    repeat (300) @(posedge clk);
    host.check(STATUS, 32'h0000_0000);
    host.check(MARKER_WORD, MARKER);
    if (errors + host.errors == earlier) begin
      $display("round %0d: %s after %0d cycles, second program ran", round, what, delay_cycles);
    end else begin
      $display("round %0d: %s after %0d cycles, FAILED", round, what, delay_cycles);
    end
  endtask

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog: cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    reset_array(1'b1);
    host.armed = 1'b1;
    load_programs();
    for (int round = 0; round < ROUNDS; round++) begin
      run_round(round, round % 2 == 1, 11 + 5 * round);
    end
    $display("array_stop: %0d rounds, %0d errors, %0d register port accesses, cycle %0d", ROUNDS,
             errors + host.errors, host.accesses, cycle);
    if (errors + host.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
