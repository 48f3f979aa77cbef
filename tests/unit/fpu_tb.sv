// Unit testbench of the FPU against the reference vectors
module fpu_tb;

  import trumpeter_pkg::*;

  localparam int MAX_VECTORS = 131072;
  localparam int PIPE_LATENCY = FPU_LATENCY;
  localparam int DIVSQRT_LATENCY = 17;
  localparam int WATCHDOG_CYCLES = 2_000_000;

  // Clock, with the tile's FPU gate in front of the unit
  real  period_ns;
  logic clk;
  logic rst;
  logic gated_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = !clk;
    end
  end

  logic        in_valid;
  fpu_op_e     in_op;
  logic [2:0]  in_rm;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic [5:0]  in_tag;
  logic        in_ready;
  logic        busy;
  logic        out_valid;
  logic [31:0] out_result;
  logic [4:0]  out_flags;
  logic [5:0]  out_tag;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (busy || in_valid || rst),
    .test_enable(1'b0),
    .clk_gated  (gated_clk)
  );

  fpu dut (
    .clk       (gated_clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_op     (in_op),
    .in_rm     (in_rm),
    .in_a      (in_a),
    .in_b      (in_b),
    .in_c      (in_c),
    .in_tag    (in_tag),
    .in_ready  (in_ready),
    .busy      (busy),
    .out_valid (out_valid),
    .out_result(out_result),
    .out_flags (out_flags),
    .out_tag   (out_tag)
  );

  // Vectors: op, rm, flags, pad, a, b, c, result
  logic [159:0] vectors [MAX_VECTORS];
  int           vector_count;

  // Expected outputs by cycle
  typedef struct {
    logic        valid;
    int          index;
    logic [5:0]  tag;
    logic [31:0] result;
    logic [4:0]  flags;
  } expect_t;

  localparam int RING = 64;
  expect_t expected [RING];

  longint cycle;
  longint busy_until;
  longint ready_from;
  int     errors;
  int     checked;
  int     op_checked [32];
  int     op_failed [32];
  int     gap_percent;
  logic [5:0] next_tag;

  function automatic string op_name(int op);
    case (op)
      0: return "fadd";
      1: return "fsub";
      2: return "fmul";
      3: return "fmadd";
      4: return "fmsub";
      5: return "fnmsub";
      6: return "fnmadd";
      7: return "fdiv";
      8: return "fsqrt";
      9: return "fsgnj";
      10: return "fsgnjn";
      11: return "fsgnjx";
      12: return "fmin";
      13: return "fmax";
      14: return "feq";
      15: return "flt";
      16: return "fle";
      17: return "fclass";
      18: return "fcvt.w.s";
      19: return "fcvt.wu.s";
      20: return "fcvt.s.w";
      default: return "fcvt.s.wu";
    endcase
  endfunction

  function automatic bit is_divsqrt(logic [7:0] op);
    return op == 8'd7 || op == 8'd8;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Output, busy and ready checks for the cycle that ends at this edge
  task automatic check_cycle();
    int slot;
    slot = int'(cycle % RING);
    if (busy !== (busy_until >= cycle)) begin
      fail($sformatf("busy %b, expected %b", busy, busy_until >= cycle));
    end
    if (in_ready !== (!rst && cycle >= ready_from)) begin
      fail($sformatf("in_ready %b, expected %b", in_ready, !rst && cycle >= ready_from));
    end
    if (out_valid !== expected[slot].valid) begin
      fail($sformatf("out_valid %b, expected %b", out_valid, expected[slot].valid));
    end else if (out_valid) begin
      logic [159:0] v;
      int           op;
      v = vectors[expected[slot].index];
      op = int'(v[159:152]);
      checked++;
      op_checked[op]++;
      if (out_tag !== expected[slot].tag || out_result !== expected[slot].result || out_flags !== expected[slot].flags) begin
        op_failed[op]++;
        fail($sformatf("%s rm %0d a %h b %h c %h: got %h flags %b tag %0d, expected %h flags %b tag %0d",
                       op_name(op), v[151:144], v[127:96], v[95:64], v[63:32],
                       out_result, out_flags, out_tag,
                       expected[slot].result, expected[slot].flags, expected[slot].tag));
      end
    end
    expected[slot].valid = 1'b0;
  endtask

  // Records an issue in the current cycle
  task automatic record_issue(int index);
    logic [159:0] v;
    int           latency;
    int           slot;
    v = vectors[index];
    latency = is_divsqrt(v[159:152]) ? DIVSQRT_LATENCY : PIPE_LATENCY;
    slot = int'((cycle + latency) % RING);
    if (expected[slot].valid) begin
      fail("two results expected in one cycle");
    end
    expected[slot].valid = 1'b1;
    expected[slot].index = index;
    expected[slot].tag = in_tag;
    expected[slot].result = v[31:0];
    expected[slot].flags = v[140:136];
    if (cycle + latency > busy_until) begin
      busy_until = cycle + latency;
    end
    if (is_divsqrt(v[159:152])) begin
      ready_from = cycle + latency;
    end
    next_tag++;
  endtask

  // Inputs change and outputs are sampled at the falling edge, away from
  // the gated clock's rising edge
  task automatic step();
    @(negedge clk);
    cycle++;
    check_cycle();
  endtask

  // Offers a vector in this cycle and returns whether it was taken
  function automatic bit offer(int index);
    logic [159:0] v;
    v = vectors[index];
    in_valid = 1'b1;
    in_op = fpu_op_e'(v[156:152]);
    in_rm = v[146:144];
    in_a = v[127:96];
    in_b = v[95:64];
    in_c = v[63:32];
    in_tag = next_tag;
    return in_ready;
  endfunction

  task automatic idle();
    in_valid = 1'b0;
    in_op = fpu_op_e'($urandom_range(21, 0));
    in_a = $urandom;
    in_b = $urandom;
    in_c = $urandom;
  endtask

  task automatic clear_expected();
    for (int i = 0; i < RING; i++) begin
      expected[i].valid = 1'b0;
    end
    busy_until = -1;
    ready_from = 0;
  endtask

  // Issues vectors first to last, each held until taken, with random gaps.
  // With a cycle limit it stops offering after that many cycles.
  task automatic run_vectors(int first, int last, int gap, int limit);
    int next;
    int pending;
    int cycles;
    next = first;
    pending = -1;
    cycles = 0;
    while ((next <= last || pending >= 0) && (limit == 0 || cycles < limit)) begin
      step();
      cycles++;
      if (pending < 0 && next <= last && $urandom_range(99, 0) >= gap) begin
        pending = next;
        next++;
      end
      if (pending >= 0) begin
        if (offer(pending)) begin
          record_issue(pending);
          pending = -1;
        end
      end else begin
        idle();
      end
    end
  endtask

  task automatic drain();
    while (busy_until >= cycle) begin
      step();
      idle();
    end
  endtask

  // Asserts reset for three cycles in mid-traffic with requests still
  // offered, checks that nothing of the earlier work comes out, and issues
  // in the first cycle after reset
  task automatic reset_in_traffic(int first, int cycles_before);
    run_vectors(first, first + 1000, 0, cycles_before);
    step();
    rst = 1'b1;
    void'(offer(first + 50));
    clear_expected();
    for (int i = 0; i < 2; i++) begin
      step();
      if (out_valid !== 1'b0 || in_ready !== 1'b0 || busy !== 1'b0) begin
        fail("outputs active during reset");
      end
      void'(offer(first + 51 + i));
    end
    step();
    rst = 1'b0;
    // Let in_ready follow the reset before reading it
    #0.01;
    if (offer(first + 100)) begin
      record_issue(first + 100);
    end else begin
      fail("issue in the first cycle after reset not taken");
    end
    step();
    idle();
    // Wait long enough for a stale divide result to show
    repeat (2 * DIVSQRT_LATENCY) begin
      step();
    end
    drain();
  endtask

  function automatic int find_op(int op, int from);
    for (int i = from; i < vector_count; i++) begin
      if (int'(vectors[i][159:152]) == op) begin
        return i;
      end
    end
    return -1;
  endfunction

  initial begin
    int division;
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '1;
    end
    $readmemh("tests/cases/fpu/fpu_vectors.hex", vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] !== '1) begin
      vector_count++;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 10;
    end
    $display("%0d vectors, %0d%% idle cycles", vector_count, gap_percent);

    errors = 0;
    checked = 0;
    cycle = 0;
    next_tag = 6'd0;
    clear_expected();
    rst = 1'b1;
    idle();
    repeat (8) begin
      @(negedge clk);
    end
    rst = 1'b0;

    if (vector_count < 1000) begin
      fail("vector file missing or short");
    end else begin
      run_vectors(0, vector_count - 1, gap_percent, 0);
      drain();

      // Reset with pipelined results in flight, then during a divide and a
      // square root
      reset_in_traffic(find_op(3, 0), 3);
      division = find_op(7, 0);
      reset_in_traffic(division, 2);
      division = find_op(8, 100);
      reset_in_traffic(division - 8, 14);
      run_vectors(0, 199, 0, 0);
      drain();
    end

    for (int op = 0; op < 22; op++) begin
      $display("%s: %0d checked, %0d failed", op_name(op), op_checked[op], op_failed[op]);
    end
    $display("%0d results checked, %0d errors, %0d cycles", checked, errors, cycle);
    if (errors == 0 && checked >= vector_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * 1.25);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
