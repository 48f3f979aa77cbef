// Unit testbench of the core and its instruction store, checked against an instruction-level model
module core_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import trumpeter_pkg::*;

  localparam int STREAM_LENGTH = 4096;
  localparam int LOG_LENGTH = 4096;
  localparam int CODE_WORDS = 1024;
  localparam int DATA_WORDS = 256;
  localparam int ITERATIVE_LATENCY = 10;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  real  period_ns = 1.25;
  int   cycle = 0;

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Core ports
  logic              start = 1'b0;
  logic              stop = 1'b0;
  logic [11:0]       start_pc = 12'd0;
  logic              running;
  logic              fault;
  logic [9:0]        fetch_addr;
  logic              fetch_hit;
  logic [31:0]       fetch_data;
  logic              refill_req;
  logic [9:0]        refill_addr;
  logic              refill_ack;
  logic [1:0]        p_in_valid;
  logic [1:0][31:0]  p_in_data;
  logic [1:0]        p_in_pop;
  logic [1:0]        p_out_push;
  logic [1:0][31:0]  p_out_data;
  logic [1:0][2:0]   p_out_free;
  logic              mem_valid;
  logic              mem_store;
  logic [31:0]       mem_addr;
  logic [31:0]       mem_wdata;
  logic [3:0]        mem_mask;
  logic              mem_ready;
  logic              load_valid;
  logic [31:0]       load_data;
  logic              stores_pending;
  logic              bw_push;
  logic [31:0]       bw_data;
  logic              bw_full;
  logic              cmd_push;
  logic [31:0]       cmd_data;
  logic              cmd_full;
  logic              br_valid;
  logic [31:0]       br_data;
  logic              br_pop;
  logic              done_valid;
  logic [31:0]       done_data;
  logic              done_pop;
  logic              fpu_valid;
  fpu_op_e           fpu_op;
  logic [2:0]        fpu_rm;
  logic [31:0]       fpu_a;
  logic [31:0]       fpu_b;
  logic [31:0]       fpu_c;
  logic [5:0]        fpu_tag;
  logic              fpu_ready;
  logic              fpu_out_valid;
  logic [31:0]       fpu_out_result;
  logic [4:0]        fpu_out_flags;
  logic [5:0]        fpu_out_tag;

  // Instruction store fill
  logic              fill_start;
  logic [9:0]        fill_base;
  logic              fill_valid;
  logic [31:0]       fill_data;
  logic              fill_active;

  core dut (.*);

  local_store u_istore (
    .clk        (clk),
    .rst        (rst),
    .read_addr  (fetch_addr),
    .read_hit   (fetch_hit),
    .read_data  (fetch_data),
    .fill_start (fill_start),
    .fill_base  (fill_base),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_active(fill_active)
  );

  // Errors and random numbers
  int errors = 0;
  logic [31:0] random_state = 32'h2545_f491;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit percent(input int chance);
    return random_below(100) < chance;
  endfunction

  // Behavior of the models, set by each test
  int source_percent [4];
  int sink_percent [4];
  int mem_ready_percent;
  int load_latency_min;
  int load_latency_max;
  int ack_latency_min;
  int ack_latency_max;
  int refill_ack_delay;
  int refill_fill_delay;
  int refill_word_percent;

  task automatic quiet_models();
    for (int k = 0; k < 4; k++) begin
      source_percent[k] = 100;
      sink_percent[k] = 100;
    end
    mem_ready_percent = 100;
    load_latency_min = 4;
    load_latency_max = 4;
    ack_latency_min = 6;
    ack_latency_max = 6;
    refill_ack_delay = 1;
    refill_fill_delay = 1;
    refill_word_percent = 100;
  endtask

  task automatic random_models();
    for (int k = 0; k < 4; k++) begin
      source_percent[k] = 20 + random_below(81);
      sink_percent[k] = 20 + random_below(81);
    end
    mem_ready_percent = 30 + random_below(71);
    load_latency_min = 1 + random_below(4);
    load_latency_max = load_latency_min + random_below(12);
    ack_latency_min = 1 + random_below(6);
    ack_latency_max = ack_latency_min + random_below(20);
    refill_ack_delay = random_below(6);
    refill_fill_delay = random_below(6);
    refill_word_percent = 50 + random_below(51);
  endtask

  // Code and data
  logic [31:0] code [CODE_WORDS];
  logic [31:0] data_memory [DATA_WORDS];
  logic [31:0] initial_memory [DATA_WORDS];
  logic [31:0] stream [4][STREAM_LENGTH];

  // Input port FIFOs: x28, x29, x30 (block read) and x31 (completion)
  int          source_depth [4] = '{4, 4, 8, 2};
  logic [31:0] source_fifo [4][8];
  int          source_count [4];
  int          stream_next [4];
  int          popped [4];
  logic [3:0]  source_valid;
  logic [31:0] source_head [4];
  logic [3:0]  source_pop;

  assign source_pop = {done_pop, br_pop, p_in_pop};
  assign p_in_valid = source_valid[1:0];
  assign p_in_data[0] = source_head[0];
  assign p_in_data[1] = source_head[1];
  assign br_valid = source_valid[2];
  assign br_data = source_head[2];
  assign done_valid = source_valid[3];
  assign done_data = source_head[3];

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        source_count[k] = 0;
        stream_next[k] = 0;
        popped[k] = 0;
      end else begin
        if (source_pop[k]) begin
          if (source_count[k] == 0) begin
            fail($sformatf("pop of empty input port %0d", k));
          end else begin
            for (int i = 0; i < 7; i++) begin
              source_fifo[k][i] = source_fifo[k][i + 1];
            end
            source_count[k]--;
            popped[k]++;
          end
        end
        if ((source_count[k] < source_depth[k]) && percent(source_percent[k])) begin
          source_fifo[k][source_count[k]] = stream[k][stream_next[k]];
          stream_next[k]++;
          source_count[k]++;
        end
      end
      source_valid[k] <= (source_count[k] != 0);
      source_head[k] <= source_fifo[k][0];
    end
  end

  // Output port FIFOs: x28, x29, x30 (block write) and x31 (command)
  int          sink_depth [4] = '{4, 4, 8, 2};
  int          sink_count [4];
  logic [31:0] sink_log [4][LOG_LENGTH];
  int          sink_cycle [4][LOG_LENGTH];
  bit          sink_pending [4][LOG_LENGTH];
  int          sink_logged [4];
  logic [3:0]  sink_push;
  logic [31:0] sink_data [4];
  logic [3:0]  sink_full;
  logic [1:0][2:0] sink_free;

  assign sink_push = {cmd_push, bw_push, p_out_push};
  assign sink_data[0] = p_out_data[0];
  assign sink_data[1] = p_out_data[1];
  assign sink_data[2] = bw_data;
  assign sink_data[3] = cmd_data;
  assign p_out_free = sink_free;
  assign bw_full = sink_full[2];
  assign cmd_full = sink_full[3];

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        sink_count[k] = 0;
        sink_logged[k] = 0;
      end else begin
        if ((sink_count[k] > 0) && percent(sink_percent[k])) begin
          sink_count[k]--;
        end
        if (sink_push[k]) begin
          if (sink_count[k] >= sink_depth[k]) begin
            fail($sformatf("push into full output port %0d", k));
          end
          sink_count[k]++;
          if (sink_logged[k] < LOG_LENGTH) begin
            sink_log[k][sink_logged[k]] = sink_data[k];
            sink_cycle[k][sink_logged[k]] = cycle;
            sink_pending[k][sink_logged[k]] = stores_pending;
          end
          sink_logged[k]++;
        end
      end
      sink_full[k] <= (sink_count[k] >= sink_depth[k]);
      if (k < 2) begin
        sink_free[k] <= 3'(sink_depth[k] - sink_count[k]);
      end
    end
  end

  // net_if: loads, stores and their acknowledgements
  logic        mem_ready_q;
  logic        load_valid_q;
  logic [31:0] load_data_q;
  logic        stores_pending_q;
  int          load_countdown;
  int          load_index;
  int          replies;
  int          reply_cycle [64];
  int          ack_countdown [4];
  int          acks_outstanding;
  bit          request_waiting;
  logic [69:0] request_seen;

  assign mem_ready = mem_ready_q;
  assign load_valid = load_valid_q;
  assign load_data = load_data_q;
  assign stores_pending = stores_pending_q;

  always @(posedge clk) begin
    if (rst) begin
      replies = 0;
    end else if (load_valid_q) begin
      if (replies < 64) begin
        reply_cycle[replies] = cycle;
      end
      replies++;
    end
    load_valid_q <= 1'b0;
    load_data_q <= random_word();
    if (rst) begin
      load_countdown = 0;
      acks_outstanding = 0;
      request_waiting = 0;
      for (int i = 0; i < 4; i++) begin
        ack_countdown[i] = 0;
      end
      mem_ready_q <= 1'b0;
      stores_pending_q <= 1'b0;
    end else begin
      if (request_waiting & ~start & ~stop) begin
        if (~mem_valid) begin
          fail("memory request withdrawn before it was taken");
        end else if ({mem_store, mem_addr, mem_wdata, mem_mask} != request_seen[68:0]) begin
          fail("memory request changed while waiting");
        end
      end
      request_waiting = mem_valid & ~mem_ready_q & ~start & ~stop;
      request_seen = {1'b0, mem_store, mem_addr, mem_wdata, mem_mask};

      if (mem_valid & mem_ready_q) begin
        if (mem_store) begin
          for (int b = 0; b < 4; b++) begin
            if (mem_mask[b]) begin
              data_memory[mem_addr[9:2]][8 * b +: 8] = mem_wdata[8 * b +: 8];
            end
          end
          if ((mem_mask == 4'b1111) && (mem_addr[1:0] != 2'b00)) begin
            fail("word store address not aligned");
          end
          for (int i = 0; i < 4; i++) begin
            if (ack_countdown[i] == 0) begin
              ack_countdown[i] = ack_latency_min + random_below(ack_latency_max - ack_latency_min + 1);
              break;
            end
          end
          acks_outstanding++;
        end else begin
          load_countdown = load_latency_min + random_below(load_latency_max - load_latency_min + 1);
          load_index = int'(mem_addr[9:2]);
        end
      end

      if (load_countdown > 0) begin
        load_countdown--;
        if (load_countdown == 0) begin
          load_valid_q <= 1'b1;
          load_data_q <= data_memory[load_index];
        end
      end

      for (int i = 0; i < 4; i++) begin
        if (ack_countdown[i] > 0) begin
          ack_countdown[i]--;
          if (ack_countdown[i] == 0) begin
            acks_outstanding--;
          end
        end
      end

      mem_ready_q <= percent(mem_ready_percent) & (load_countdown == 0) & (acks_outstanding < 4);
      stores_pending_q <= (acks_outstanding != 0);
    end
  end

  // FPU: a fixed function of the operands stands in for the arithmetic
  function automatic bit fpu_unary(input logic [4:0] operation);
    return (operation == FPU_FSQRT) | (operation == FPU_FCLASS) | (operation >= FPU_FCVT_W_S);
  endfunction

  function automatic bit fpu_ternary(input logic [4:0] operation);
    return (operation >= FPU_FMADD) & (operation <= FPU_FNMADD);
  endfunction

  function automatic logic [36:0] fpu_model(
    input logic [4:0]  operation,
    input logic [2:0]  rounding,
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] c
  );
    logic [31:0] result;
    result = a * 32'h9e37_79b1 + {24'd0, operation, rounding};
    if (!fpu_unary(operation)) begin
      result = result ^ ((b << 3) + 32'h0123_4567);
    end
    if (fpu_ternary(operation)) begin
      result = result + (c ^ 32'h7f00_00ff);
    end
    return {result[31:27] ^ result[4:0], result};
  endfunction

  logic        fpu_ready_q;
  logic        fpu_out_valid_q;
  logic [31:0] fpu_out_result_q;
  logic [4:0]  fpu_out_flags_q;
  logic [5:0]  fpu_out_tag_q;
  logic [3:0]  pipe_valid;
  logic [36:0] pipe_value [4];
  logic [5:0]  pipe_tag [4];
  int          iterative_countdown;
  logic [36:0] iterative_value;
  logic [5:0]  iterative_tag;
  int          last_fpu_issue;
  int          last_fpu_result;

  assign fpu_ready = fpu_ready_q;
  assign fpu_out_valid = fpu_out_valid_q;
  assign fpu_out_result = fpu_out_result_q;
  assign fpu_out_flags = fpu_out_flags_q;
  assign fpu_out_tag = fpu_out_tag_q;

  always @(posedge clk) begin
    if (fpu_out_valid_q) begin
      last_fpu_result = cycle;
    end
    fpu_out_valid_q <= 1'b0;
    if (rst) begin
      pipe_valid = 4'd0;
      iterative_countdown = 0;
      fpu_ready_q <= 1'b1;
    end else begin
      for (int i = 3; i > 0; i--) begin
        pipe_valid[i] = pipe_valid[i - 1];
        pipe_value[i] = pipe_value[i - 1];
        pipe_tag[i] = pipe_tag[i - 1];
      end
      pipe_valid[0] = 1'b0;
      if (fpu_valid) begin
        last_fpu_issue = cycle;
        if (~fpu_ready_q) begin
          fail("FPU issue while it is not ready");
        end
        if (fpu_rm == 3'b111) begin
          fail("FPU issue with an unresolved rounding mode");
        end
        if ((fpu_op == FPU_FDIV) | (fpu_op == FPU_FSQRT)) begin
          iterative_countdown = ITERATIVE_LATENCY;
          iterative_value = fpu_model(fpu_op, fpu_rm, fpu_a, fpu_b, fpu_c);
          iterative_tag = fpu_tag;
        end else begin
          pipe_valid[0] = 1'b1;
          pipe_value[0] = fpu_model(fpu_op, fpu_rm, fpu_a, fpu_b, fpu_c);
          pipe_tag[0] = fpu_tag;
        end
      end
      if (pipe_valid[3]) begin
        fpu_out_valid_q <= 1'b1;
        fpu_out_result_q <= pipe_value[3][31:0];
        fpu_out_flags_q <= pipe_value[3][36:32];
        fpu_out_tag_q <= pipe_tag[3];
      end
      if (iterative_countdown > 0) begin
        iterative_countdown--;
        if (iterative_countdown == 0) begin
          if (pipe_valid[3]) begin
            fail("FPU results collide");
          end
          fpu_out_valid_q <= 1'b1;
          fpu_out_result_q <= iterative_value[31:0];
          fpu_out_flags_q <= iterative_value[36:32];
          fpu_out_tag_q <= iterative_tag;
        end
      end
      fpu_ready_q <= (iterative_countdown == 0);
    end
  end

  // Refill path: acknowledge, then fill the store from the code image
  logic       refill_ack_q;
  logic       fill_start_q;
  logic       fill_valid_q;
  logic [31:0] fill_data_q;
  logic [9:0] fill_base_q;
  int         refill_state;
  int         refill_wait;
  int         fill_index;
  int         refills;
  logic [9:0] refill_bases [64];
  bit         refill_req_seen;

  assign refill_ack = refill_ack_q;
  assign fill_start = fill_start_q;
  assign fill_valid = fill_valid_q;
  assign fill_data = fill_data_q;
  assign fill_base = fill_base_q;

  always @(posedge clk) begin
    refill_ack_q <= 1'b0;
    fill_start_q <= 1'b0;
    fill_valid_q <= 1'b0;
    if (rst) begin
      refill_state = 0;
      refill_wait = 0;
      refills = 0;
      refill_req_seen = 0;
    end else begin
      if (refill_req_seen & ~refill_req & ~refill_ack_q & ~start & ~stop) begin
        fail("refill request withdrawn before it was acknowledged");
      end
      refill_req_seen = refill_req & ~refill_ack_q & ~start & ~stop;
      unique case (refill_state)
        0: begin
          if (refill_req & ~refill_ack_q) begin
            if (refill_wait < refill_ack_delay) begin
              refill_wait++;
            end else begin
              refill_ack_q <= 1'b1;
              fill_base_q <= refill_addr;
              if (refills < 64) begin
                refill_bases[refills] = refill_addr;
              end
              if (refill_addr % 10'(STORE_DEPTH) != 10'd0) begin
                fail("refill address not aligned to the block");
              end
              refills++;
              refill_wait = 0;
              refill_state = 1;
            end
          end
        end
        1: begin
          if (refill_wait < refill_fill_delay) begin
            refill_wait++;
          end else begin
            fill_start_q <= 1'b1;
            fill_index = 0;
            refill_wait = 0;
            refill_state = 2;
          end
        end
        default: begin
          if (percent(refill_word_percent)) begin
            fill_valid_q <= 1'b1;
            fill_data_q <= code[(int'(fill_base_q) + fill_index) % CODE_WORDS];
            fill_index++;
            if (fill_index == STORE_DEPTH) begin
              refill_state = 0;
            end
          end
        end
      endcase
    end
  end

  // Nothing moves while the core is stopped, and a program stops only once
  // its stores are acknowledged
  bit running_before;
  bit stopped_from_outside;

  always @(posedge clk) begin
    if (rst | start) begin
      stopped_from_outside = 0;
    end
    if (stop) begin
      stopped_from_outside = 1;
    end
    if (running_before & ~running & ~stopped_from_outside & stores_pending) begin
      fail("core stopped with a store unacknowledged");
    end
    running_before = running;
  end

  always @(posedge clk) begin
    if (~rst & ~running) begin
      if ((|source_pop) | (|sink_push) | mem_valid | fpu_valid) begin
        fail($sformatf("port, memory or FPU activity while the core is stopped: pop %b push %b mem %b fpu %b", source_pop, sink_push, mem_valid, fpu_valid));
      end
    end
  end

  // Instruction encoders
  function automatic logic [31:0] op_r(input logic [6:0] funct7, input logic [4:0] rs2, input logic [4:0] rs1,
                                       input logic [2:0] funct3, input logic [4:0] rd, input logic [6:0] opcode);
    return {funct7, rs2, rs1, funct3, rd, opcode};
  endfunction

  function automatic logic [31:0] op_i(input int imm, input logic [4:0] rs1, input logic [2:0] funct3,
                                       input logic [4:0] rd, input logic [6:0] opcode);
    logic [11:0] field;
    field = 12'(imm);
    return {field, rs1, funct3, rd, opcode};
  endfunction

  function automatic logic [31:0] op_s(input int imm, input logic [4:0] rs2, input logic [4:0] rs1, input logic [2:0] funct3);
    logic [11:0] field;
    field = 12'(imm);
    return {field[11:5], rs2, rs1, funct3, field[4:0], 7'b0100011};
  endfunction

  function automatic logic [31:0] op_b(input int offset, input logic [4:0] rs2, input logic [4:0] rs1, input logic [2:0] funct3);
    logic [12:0] field;
    field = 13'(offset);
    return {field[12], field[10:5], rs2, rs1, funct3, field[4:1], field[11], 7'b1100011};
  endfunction

  function automatic logic [31:0] op_j(input int offset, input logic [4:0] rd);
    logic [20:0] field;
    field = 21'(offset);
    return {field[20], field[10:1], field[11], field[19:12], rd, 7'b1101111};
  endfunction

  function automatic logic [31:0] addi(input logic [4:0] rd, input logic [4:0] rs1, input int imm);
    return op_i(imm, rs1, 3'b000, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] add(input logic [4:0] rd, input logic [4:0] rs1, input logic [4:0] rs2);
    return op_r(7'b0000000, rs2, rs1, 3'b000, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] sub(input logic [4:0] rd, input logic [4:0] rs1, input logic [4:0] rs2);
    return op_r(7'b0100000, rs2, rs1, 3'b000, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] lui(input logic [4:0] rd, input logic [19:0] imm);
    return {imm, rd, 7'b0110111};
  endfunction

  function automatic logic [31:0] load(input logic [2:0] funct3, input logic [4:0] rd, input logic [4:0] rs1, input int imm);
    return op_i(imm, rs1, funct3, rd, 7'b0000011);
  endfunction

  function automatic logic [31:0] store(input logic [2:0] funct3, input logic [4:0] rs2, input logic [4:0] rs1, input int imm);
    return op_s(imm, rs2, rs1, funct3);
  endfunction

  function automatic logic [31:0] branch(input logic [2:0] funct3, input logic [4:0] rs1, input logic [4:0] rs2, input int offset);
    return op_b(offset, rs2, rs1, funct3);
  endfunction

  function automatic logic [31:0] jal(input logic [4:0] rd, input int offset);
    return op_j(offset, rd);
  endfunction

  function automatic logic [31:0] jalr(input logic [4:0] rd, input logic [4:0] rs1, input int imm);
    return op_i(imm, rs1, 3'b000, rd, 7'b1100111);
  endfunction

  function automatic logic [31:0] csr(input logic [2:0] funct3, input logic [4:0] rd, input logic [11:0] address, input logic [4:0] rs1);
    return {address, rs1, funct3, rd, 7'b1110011};
  endfunction

  function automatic logic [31:0] fp(input logic [4:0] funct5, input logic [4:0] rd, input logic [4:0] rs1,
                                     input logic [4:0] rs2, input logic [2:0] funct3);
    return {funct5, 2'b00, rs2, rs1, funct3, rd, 7'b1010011};
  endfunction

  function automatic logic [31:0] fp4(input logic [6:0] opcode, input logic [4:0] rd, input logic [4:0] rs1,
                                      input logic [4:0] rs2, input logic [4:0] rs3, input logic [2:0] rounding);
    return {rs3, 2'b00, rs2, rs1, rounding, rd, opcode};
  endfunction

  localparam logic [31:0] ECALL = 32'h0000_0073;
  localparam logic [31:0] EBREAK = 32'h0010_0073;
  localparam logic [31:0] FENCE = 32'h0ff0_000f;
  localparam logic [11:0] CSR_FFLAGS = 12'h001;
  localparam logic [11:0] CSR_FRM = 12'h002;
  localparam logic [11:0] CSR_FCSR = 12'h003;
  localparam logic [11:0] CSR_CYCLE = 12'hC00;

  // Reference model
  logic [31:0] model_x [32];
  int          model_next [4];
  logic [31:0] model_out [4][LOG_LENGTH];
  int          model_logged [4];
  logic [31:0] model_memory [DATA_WORDS];
  logic [4:0]  model_fflags;
  logic [2:0]  model_frm;
  bit          model_fault;
  bit          model_stopped;
  int          model_steps;
  bit [3:0]    model_port_taken;
  logic [31:0] model_port_value [4];

  function automatic logic [31:0] model_read(input logic [4:0] index);
    int k;
    if (index == 5'd0) begin
      return 32'd0;
    end
    if (index < 5'd28) begin
      return model_x[index];
    end
    k = int'(index) - 28;
    if (!model_port_taken[k]) begin
      model_port_taken[k] = 1'b1;
      model_port_value[k] = stream[k][model_next[k]];
      model_next[k]++;
    end
    return model_port_value[k];
  endfunction

  function automatic void model_write(input logic [4:0] index, input logic [31:0] value);
    int k;
    if (index == 5'd0) begin
      return;
    end
    if (index < 5'd28) begin
      model_x[index] = value;
      return;
    end
    k = int'(index) - 28;
    if (model_logged[k] < LOG_LENGTH) begin
      model_out[k][model_logged[k]] = value;
    end
    model_logged[k]++;
  endfunction

  function automatic logic [31:0] model_csr_read(input logic [11:0] address);
    unique case (address)
      CSR_FFLAGS: return {27'd0, model_fflags};
      CSR_FRM: return {29'd0, model_frm};
      CSR_FCSR: return {24'd0, model_frm, model_fflags};
      default: return 32'd0;
    endcase
  endfunction

  function automatic void model_csr_write(input logic [11:0] address, input logic [31:0] value);
    unique case (address)
      CSR_FFLAGS: model_fflags = value[4:0];
      CSR_FRM: model_frm = value[2:0];
      CSR_FCSR: {model_frm, model_fflags} = value[7:0];
      default: ;
    endcase
  endfunction

  function automatic void model_halt(input bit illegal);
    model_stopped = 1'b1;
    model_fault = illegal;
  endfunction

  function automatic bit model_bad_address(input logic [31:0] address, input logic [2:0] funct3);
    return (address[31:14] != 18'd0) || ((funct3[1:0] == 2'b01) && address[0]) || ((funct3[1:0] == 2'b10) && (address[1:0] != 2'b00));
  endfunction

  // Runs from a word address until ecall, ebreak or an illegal instruction
  task automatic model_run(input int start_word);
    int          pc;
    logic [31:0] instr;
    logic [6:0]  opcode;
    logic [4:0]  rd;
    logic [4:0]  rs1;
    logic [4:0]  rs2;
    logic [4:0]  rs3;
    logic [2:0]  funct3;
    logic [6:0]  funct7;
    logic [31:0] imm_i;
    logic [31:0] imm_s;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] result;
    logic [31:0] address;
    logic [31:0] word;
    int          next_pc;
    logic [4:0]  operation;
    logic [2:0]  rounding;
    logic [36:0] fpu_value;
    bit          uses_rounding;
    bit          binary;
    bit          valid;

    for (int r = 0; r < 32; r++) begin
      model_x[r] = 32'd0;
    end
    for (int k = 0; k < 4; k++) begin
      model_next[k] = 0;
      model_logged[k] = 0;
    end
    for (int i = 0; i < DATA_WORDS; i++) begin
      model_memory[i] = initial_memory[i];
    end
    model_fflags = 5'd0;
    model_frm = 3'd0;
    model_fault = 1'b0;
    model_stopped = 1'b0;
    model_steps = 0;
    pc = start_word;

    while (!model_stopped && (model_steps < 200000)) begin
      model_steps++;
      instr = code[pc % CODE_WORDS];
      opcode = instr[6:0];
      rd = instr[11:7];
      rs1 = instr[19:15];
      rs2 = instr[24:20];
      rs3 = instr[31:27];
      funct3 = instr[14:12];
      funct7 = instr[31:25];
      imm_i = {{20{instr[31]}}, instr[31:20]};
      imm_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
      model_port_taken = 4'd0;
      next_pc = (pc + 1) % CODE_WORDS;

      unique case (opcode)
        7'b0110111: model_write(rd, {instr[31:12], 12'd0});
        7'b0010111: model_write(rd, {instr[31:12], 12'd0} + 32'(pc * 4));
        7'b1101111: begin
          model_write(rd, 32'((pc + 1) * 4));
          next_pc = (pc + int'({{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0}) / 4) & (CODE_WORDS - 1);
          if (instr[21]) begin
            model_halt(1'b1);
          end
        end
        7'b1100111: begin
          a = model_read(rs1);
          model_write(rd, 32'((pc + 1) * 4));
          next_pc = int'(((a + imm_i) >> 2) & 32'(CODE_WORDS - 1));
          address = a + imm_i;
          if (address[1]) begin
            model_halt(1'b1);
          end
        end
        7'b1100011: begin
          bit go;
          a = model_read(rs1);
          b = model_read(rs2);
          unique case (funct3)
            3'b000: go = (a == b);
            3'b001: go = (a != b);
            3'b100: go = ($signed(a) < $signed(b));
            3'b101: go = ($signed(a) >= $signed(b));
            3'b110: go = (a < b);
            default: go = (a >= b);
          endcase
          if (go) begin
            next_pc = (pc + int'({{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0}) / 4) & (CODE_WORDS - 1);
            if (instr[8]) begin
              model_halt(1'b1);
            end
          end
        end
        7'b0000011: begin
          a = model_read(rs1);
          address = a + imm_i;
          if (model_bad_address(address, funct3)) begin
            model_halt(1'b1);
            break;
          end
          word = model_memory[address[9:2]];
          unique case (funct3)
            3'b000: result = {{24{word[8 * address[1:0] + 7]}}, word[8 * address[1:0] +: 8]};
            3'b001: result = {{16{word[16 * address[1] + 15]}}, word[16 * address[1] +: 16]};
            3'b100: result = {24'd0, word[8 * address[1:0] +: 8]};
            3'b101: result = {16'd0, word[16 * address[1] +: 16]};
            default: result = word;
          endcase
          model_write(rd, result);
        end
        7'b0100011: begin
          a = model_read(rs1);
          b = model_read(rs2);
          address = a + imm_s;
          if (model_bad_address(address, funct3)) begin
            model_halt(1'b1);
            break;
          end
          unique case (funct3)
            3'b000: model_memory[address[9:2]][8 * address[1:0] +: 8] = b[7:0];
            3'b001: model_memory[address[9:2]][16 * address[1] +: 16] = b[15:0];
            default: model_memory[address[9:2]] = b;
          endcase
        end
        7'b0010011, 7'b0110011: begin
          if (((opcode == 7'b0110011) && (funct7 != 7'd0) && !((funct7 == 7'b0100000) && ((funct3 == 3'b000) || (funct3 == 3'b101))))
              || ((opcode == 7'b0010011) && (funct3 == 3'b001) && (funct7 != 7'd0))
              || ((opcode == 7'b0010011) && (funct3 == 3'b101) && (funct7 != 7'd0) && (funct7 != 7'b0100000))) begin
            model_halt(1'b1);
            break;
          end
          a = model_read(rs1);
          b = (opcode == 7'b0110011) ? model_read(rs2) : imm_i;
          unique case (funct3)
            3'b000: result = ((opcode == 7'b0110011) && funct7[5]) ? a - b : a + b;
            3'b001: result = a << b[4:0];
            3'b010: result = 32'($signed(a) < $signed(b));
            3'b011: result = 32'(a < b);
            3'b100: result = a ^ b;
            3'b101: result = funct7[5] ? 32'($signed(a) >>> b[4:0]) : a >> b[4:0];
            3'b110: result = a | b;
            default: result = a & b;
          endcase
          model_write(rd, result);
        end
        7'b0001111: begin
          if (funct3 != 3'b000) begin
            model_halt(1'b1);
          end
        end
        7'b1110011: begin
          if (funct3 == 3'b000) begin
            model_halt(!((instr == ECALL) || (instr == EBREAK)));
          end else if ((instr[31:20] != CSR_FFLAGS) && (instr[31:20] != CSR_FRM) && (instr[31:20] != CSR_FCSR)
                       && (instr[31:20] != CSR_CYCLE) && (instr[31:20] != 12'hC80)) begin
            model_halt(1'b1);
          end else begin
            logic [31:0] old;
            logic [31:0] source;
            bit          writes;
            old = model_csr_read(instr[31:20]);
            source = funct3[2] ? {27'd0, rs1} : model_read(rs1);
            writes = (funct3[1:0] == 2'b01) || (rs1 != 5'd0);
            if (writes && ((instr[31:20] == CSR_CYCLE) || (instr[31:20] == 12'hC80))) begin
              model_halt(1'b1);
            end else begin
              if (writes) begin
                unique case (funct3[1:0])
                  2'b01: model_csr_write(instr[31:20], source);
                  2'b10: model_csr_write(instr[31:20], old | source);
                  default: model_csr_write(instr[31:20], old & ~source);
                endcase
              end
              model_write(rd, old);
            end
          end
        end
        7'b1000011, 7'b1000111, 7'b1001011, 7'b1001111, 7'b1010011: begin
          valid = (instr[26:25] == 2'b00);
          uses_rounding = 1'b1;
          binary = 1'b1;
          if (opcode != 7'b1010011) begin
            operation = 5'(FPU_FMADD) + 5'(opcode[3:2]);
          end else begin
            unique case (instr[31:27])
              5'b00000: operation = FPU_FADD;
              5'b00001: operation = FPU_FSUB;
              5'b00010: operation = FPU_FMUL;
              5'b00011: operation = FPU_FDIV;
              5'b01011: begin
                operation = FPU_FSQRT;
                binary = 1'b0;
              end
              5'b00100: begin
                operation = 5'(FPU_FSGNJ) + 5'(funct3);
                uses_rounding = 1'b0;
                valid &= (funct3 < 3);
              end
              5'b00101: begin
                operation = 5'(FPU_FMIN) + 5'(funct3);
                uses_rounding = 1'b0;
                valid &= (funct3 < 2);
              end
              5'b10100: begin
                operation = (funct3 == 3'd2) ? FPU_FEQ : (funct3 == 3'd1) ? FPU_FLT : FPU_FLE;
                uses_rounding = 1'b0;
                valid &= (funct3 < 3);
              end
              5'b11000: begin
                operation = 5'(FPU_FCVT_W_S) + 5'(rs2[0]);
                binary = 1'b0;
              end
              5'b11010: begin
                operation = 5'(FPU_FCVT_S_W) + 5'(rs2[0]);
                binary = 1'b0;
              end
              5'b11100: begin
                operation = FPU_FCLASS;
                binary = 1'b0;
                uses_rounding = 1'b0;
                valid &= (funct3 == 3'b001);
              end
              default: valid = 1'b0;
            endcase
          end
          rounding = uses_rounding ? funct3 : 3'd0;
          if (rounding == 3'b111) begin
            rounding = model_frm;
          end
          if (!valid || (rounding > 3'd4)) begin
            model_halt(1'b1);
          end else begin
            a = model_read(rs1);
            b = binary ? model_read(rs2) : 32'd0;
            c = (opcode != 7'b1010011) ? model_read(rs3) : 32'd0;
            fpu_value = fpu_model(operation, rounding, a, b, c);
            model_fflags |= fpu_value[36:32];
            model_write(rd, fpu_value[31:0]);
          end
        end
        default: model_halt(1'b1);
      endcase
      pc = next_pc;
    end
    if (!model_stopped) begin
      fail("reference model did not stop");
    end
  endtask

  // Test driving
  string test_name;
  int    seed = 1;
  int    checks = 0;

  task automatic load_streams();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < STREAM_LENGTH; i++) begin
        stream[k][i] = random_word();
      end
    end
    for (int i = 0; i < DATA_WORDS; i++) begin
      initial_memory[i] = random_word();
      data_memory[i] = initial_memory[i];
    end
  endtask

  task automatic clear_code();
    for (int i = 0; i < CODE_WORDS; i++) begin
      code[i] = 32'd0;
    end
  endtask

  // The core's inputs change at the falling edge, clear of its sampling edge
  task automatic reset_core();
    for (int i = 0; i < DATA_WORDS; i++) begin
      data_memory[i] = initial_memory[i];
    end
    @(negedge clk);
    rst <= 1'b1;
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
  endtask

  task automatic pulse_start(input int start_word);
    @(negedge clk);
    start_pc <= 12'(start_word * 4);
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
  endtask

  task automatic pulse_stop();
    @(negedge clk);
    stop <= 1'b1;
    @(negedge clk);
    stop <= 1'b0;
  endtask

  // Runs the core from reset until it stops and returns the cycles it ran
  task automatic run_core(input int start_word, input int limit, output int ran);
    int begin_cycle;
    reset_core();
    pulse_start(start_word);
    begin_cycle = cycle;
    @(posedge clk);
    while (running && (cycle - begin_cycle < limit)) begin
      @(posedge clk);
    end
    ran = cycle - begin_cycle;
    if (running) begin
      fail($sformatf("core still running after %0d cycles", limit));
      pulse_stop();
    end
    repeat (4) @(posedge clk);
  endtask

  // Compares everything the core left behind with the reference model
  task automatic check_against_model(input string name);
    int earlier;
    earlier = errors;
    for (int k = 0; k < 4; k++) begin
      if (popped[k] != model_next[k]) begin
        fail($sformatf("%s: input port %0d popped %0d times, expected %0d", name, k, popped[k], model_next[k]));
      end
      if (sink_logged[k] != model_logged[k]) begin
        fail($sformatf("%s: output port %0d took %0d words, expected %0d", name, k, sink_logged[k], model_logged[k]));
      end
      for (int i = 0; (i < sink_logged[k]) && (i < model_logged[k]) && (i < LOG_LENGTH); i++) begin
        if (sink_log[k][i] != model_out[k][i]) begin
          fail($sformatf("%s: output port %0d word %0d is %08h, expected %08h", name, k, i, sink_log[k][i], model_out[k][i]));
          break;
        end
      end
    end
    for (int i = 0; i < DATA_WORDS; i++) begin
      if (data_memory[i] != model_memory[i]) begin
        fail($sformatf("%s: data word %0d is %08h, expected %08h", name, i, data_memory[i], model_memory[i]));
        break;
      end
    end
    if (fault != model_fault) begin
      fail($sformatf("%s: fault is %0d, expected %0d", name, fault, model_fault));
    end
    checks++;
    if (errors != earlier) begin
      $display("FAILED %s", name);
    end
  endtask

  task automatic run_and_check(input string name, input int limit);
    int ran;
    model_run(0);
    run_core(0, limit, ran);
    check_against_model(name);
  endtask

  // Directed programs
  int at;

  task automatic emit(input logic [31:0] word);
    code[at % CODE_WORDS] = word;
    at++;
  endtask

  task automatic emit_constant(input logic [4:0] rd, input logic [31:0] value);
    logic [31:0] upper;
    upper = value + 32'h800;
    emit(lui(rd, upper[31:12]));
    emit(addi(rd, rd, int'({{20{value[11]}}, value[11:0]})));
  endtask

  task automatic expect_value(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      fail($sformatf("%s: got %0d (%08h), expected %0d", name, actual, actual, expected));
    end
    checks++;
  endtask

  // The words an output port took, exactly and in order
  task automatic expect_pushes(input string name, input int k, input logic [31:0] expected [$]);
    expect_value($sformatf("%s: words pushed", name), 32'(sink_logged[k]), 32'(expected.size()));
    for (int i = 0; (i < expected.size()) && (i < sink_logged[k]); i++) begin
      expect_value($sformatf("%s: word %0d", name, i), sink_log[k][i], expected[i]);
    end
  endtask

  // Arithmetic with values worked out by hand, also a check of the model
  task automatic test_alu();
    clear_code();
    at = 0;
    emit(addi(1, 0, 7));
    emit(addi(2, 0, -3));
    emit(add(28, 1, 2));
    emit(sub(28, 2, 1));
    emit(op_r(7'b0000000, 2, 1, 3'b010, 28, 7'b0110011));
    emit(op_r(7'b0000000, 2, 1, 3'b011, 28, 7'b0110011));
    emit(op_r(7'b0100000, 1, 2, 3'b101, 28, 7'b0110011));
    emit(op_r(7'b0000000, 1, 2, 3'b101, 28, 7'b0110011));
    emit(op_i(4, 1, 3'b001, 28, 7'b0010011));
    emit(lui(3, 20'hABCDE));
    emit(add(28, 3, 0));
    emit(op_i(-1, 1, 3'b100, 28, 7'b0010011));
    emit({20'd3, 5'd28, 7'b0010111});
    emit(ECALL);
    quiet_models();
    run_and_check("alu", 2000);
    expect_value("alu add", sink_log[0][0], 32'd4);
    expect_value("alu sub", sink_log[0][1], 32'hFFFF_FFF6);
    expect_value("alu slt", sink_log[0][2], 32'd0);
    expect_value("alu sltu", sink_log[0][3], 32'd1);
    expect_value("alu sra", sink_log[0][4], 32'hFFFF_FFFF);
    expect_value("alu srl", sink_log[0][5], 32'h01FF_FFFF);
    expect_value("alu slli", sink_log[0][6], 32'd112);
    expect_value("alu lui", sink_log[0][7], 32'hABCDE000);
    expect_value("alu xori", sink_log[0][8], 32'hFFFF_FFF8);
    expect_value("alu auipc", sink_log[0][9], 32'h3030);
  endtask

  // Backward branch loop: predicted taken, one mispredict at the exit
  task automatic test_branch_penalty();
    int cycles;
    clear_code();
    at = 0;
    emit(addi(1, 0, 0));
    emit(addi(2, 0, 20));
    emit(csr(3'b010, 5, CSR_CYCLE, 0));
    emit(addi(1, 1, 1));
    emit(add(28, 1, 0));
    emit(branch(3'b001, 1, 2, -8));
    emit(csr(3'b010, 6, CSR_CYCLE, 0));
    emit(sub(29, 6, 5));
    emit(addi(3, 0, 5));
    emit(csr(3'b010, 7, CSR_CYCLE, 0));
    emit(branch(3'b000, 3, 3, 8));
    emit(addi(28, 0, 99));
    emit(csr(3'b010, 8, CSR_CYCLE, 0));
    emit(sub(29, 8, 7));
    emit(ECALL);
    quiet_models();
    model_run(0);
    run_core(0, 2000, cycles);
    expect_value("loop of 3 x 20 with one mispredict", sink_log[1][0], 32'd63);
    expect_value("taken forward branch", sink_log[1][1], 32'd4);
    expect_value("loop pushes", 32'(sink_logged[0]), 32'd20);
    expect_value("loop refills", 32'(refills), 32'd1);
  endtask

  // jalr: always two bubbles, and a jalr at the block's last word fetches
  // the next block's first word but never refills it
  task automatic test_jalr_refill();
    int cycles;
    clear_code();
    at = 0;
    emit(addi(1, 0, 0));
    emit(addi(2, 0, 40));
    emit(addi(27, 0, 12));
    emit(addi(1, 1, 1));
    emit(add(28, 1, 0));
    emit(branch(3'b000, 1, 2, 4 * (16 - 5)));
    for (int i = 6; i < 15; i++) begin
      emit(addi(3, 3, 1));
    end
    emit(jalr(0, 27, 0));
    emit(csr(3'b010, 5, CSR_CYCLE, 0));
    emit(jalr(0, 0, 4 * 19));
    emit(csr(3'b010, 6, CSR_CYCLE, 0));
    emit(csr(3'b010, 7, CSR_CYCLE, 0));
    emit(sub(29, 7, 5));
    emit(ECALL);
    quiet_models();
    model_run(0);
    run_core(0, 4000, cycles);
    expect_value("jalr loop pushes", 32'(sink_logged[0]), 32'd40);
    expect_value("jalr loop refills", 32'(refills), 32'd2);
    expect_value("jalr penalty", sink_log[1][0], 32'd4);
  endtask

  // A 16-word loop closed by jal x0 at the block's last word: one instruction
  // per cycle once the jal is folded, and no refill until the exit
  task automatic test_fold();
    int cycles;
    int first;
    clear_code();
    at = 0;
    emit(addi(1, 1, 1));
    emit(add(28, 1, 0));
    for (int i = 2; i < 13; i++) begin
      emit(addi(3, 3, 1));
    end
    emit(branch(3'b000, 1, 2, 4 * (32 - 13)));
    emit(addi(4, 4, 1));
    emit(jal(0, -60));
    at = 32;
    emit(add(29, 3, 0));
    emit(add(29, 4, 0));
    emit(ECALL);
    at = 100;
    emit(addi(1, 0, 0));
    emit(addi(2, 0, 100));
    emit(addi(3, 0, 0));
    emit(addi(4, 0, 0));
    emit(jal(0, -416));
    quiet_models();
    model_run(100);
    run_core(100, 20000, cycles);
    check_against_model("fold");
    expect_value("fold iterations", 32'(sink_logged[0]), 32'd100);
    expect_value("fold first pass", 32'(sink_cycle[0][1] - sink_cycle[0][0]), 32'd16);
    for (int i = 2; i < 100; i++) begin
      if (sink_cycle[0][i] - sink_cycle[0][i - 1] != 15) begin
        fail($sformatf("fold: iteration %0d took %0d cycles for 15 instructions", i, sink_cycle[0][i] - sink_cycle[0][i - 1]));
        break;
      end
    end
    first = sink_cycle[0][99] - sink_cycle[0][2];
    $display("fold: %0d instructions issued in %0d cycles", 15 * 97, first);
    checks++;
    expect_value("fold refills", 32'(refills), 32'd3);
  endtask

  // Load as seen by the pipeline, and the FPU result as seen by a consumer
  task automatic test_latencies();
    int cycles;
    clear_code();
    at = 0;
    emit(addi(21, 0, 256));
    emit(addi(1, 0, 3));
    emit(addi(2, 0, 4));
    emit(csr(3'b010, 5, CSR_CYCLE, 0));
    emit(load(3'b010, 6, 21, 8));
    emit(add(7, 6, 6));
    emit(csr(3'b010, 8, CSR_CYCLE, 0));
    emit(sub(29, 8, 5));
    emit(csr(3'b010, 9, CSR_CYCLE, 0));
    emit(fp(5'b00000, 10, 1, 2, 3'b000));
    emit(add(11, 10, 0));
    emit(csr(3'b010, 12, CSR_CYCLE, 0));
    emit(sub(29, 12, 9));
    emit(add(28, 11, 7));
    emit(fp(5'b00010, 28, 1, 2, 3'b000));
    emit(ECALL);
    quiet_models();
    load_latency_min = 6;
    load_latency_max = 6;
    model_run(0);
    run_core(0, 2000, cycles);
    expect_value("load to use", sink_log[1][0], 32'd11);
    expect_value("FPU to use", sink_log[1][1], 32'd7);
    expect_value("FPU push timing", 32'(sink_cycle[0][1] - last_fpu_issue), 32'd4);
    expect_value("latency refills", 32'(refills), 32'd1);
  endtask

  // fence and ecall wait until every store is acknowledged
  task automatic test_fence();
    int cycles;
    clear_code();
    at = 0;
    emit(addi(21, 0, 256));
    emit(addi(1, 0, 77));
    emit(store(3'b010, 1, 21, 0));
    emit(FENCE);
    emit(add(28, 1, 0));
    emit(store(3'b000, 1, 21, 5));
    emit(ECALL);
    quiet_models();
    ack_latency_min = 30;
    ack_latency_max = 30;
    model_run(0);
    run_core(0, 2000, cycles);
    check_against_model("fence");
    expect_value("fence push", 32'(sink_logged[0]), 32'd1);
    expect_value("fence waited", 32'(sink_pending[0][0]), 32'd0);
  endtask

  // Stopping: ecall, ebreak, each kind of illegal instruction and each fault
  task automatic test_stops();
    localparam int STOPPERS = 19;
    logic [31:0] stopper [STOPPERS];
    bit          illegal [STOPPERS];
    int          pushes [STOPPERS];
    stopper[0] = ECALL;
    stopper[1] = EBREAK;
    stopper[2] = 32'h0000_0000;
    stopper[3] = op_i(0, 1, 3'b010, 2, 7'b0000111);
    stopper[4] = fp(5'b11100, 2, 1, 0, 3'b000);
    stopper[5] = fp(5'b00000, 2, 1, 3, 3'b101);
    stopper[6] = csr(3'b010, 2, 12'h300, 0);
    stopper[7] = csr(3'b001, 2, CSR_CYCLE, 1);
    stopper[8] = fp(5'b00000, 2, 1, 3, 3'b111);
    stopper[9] = op_r(7'b0000001, 1, 1, 3'b000, 2, 7'b0110011);
    stopper[10] = 32'h0000_100f;
    stopper[11] = load(3'b010, 2, 1, 0);
    stopper[12] = load(3'b001, 2, 1, 0);
    stopper[13] = load(3'b010, 2, 0, -4);
    stopper[14] = store(3'b010, 1, 0, 2);
    stopper[15] = jalr(28, 0, 6);
    stopper[16] = branch(3'b000, 0, 0, 6);
    stopper[17] = branch(3'b001, 0, 0, 6);
    stopper[18] = jal(28, 6);
    illegal = '{0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1};
    pushes = '{2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 2, 3, 3};
    for (int t = 0; t < STOPPERS; t++) begin
      clear_code();
      at = 0;
      emit(addi(1, 0, 11));
      emit(fp(5'b00010, 28, 1, 1, 3'b000));
      if (t == 8) begin
        emit(csr(3'b101, 0, CSR_FRM, 5'd6));
      end
      emit(add(28, 1, 0));
      emit(stopper[t]);
      emit(add(28, 1, 1));
      emit(addi(29, 0, 1));
      emit(ECALL);
      quiet_models();
      run_and_check($sformatf("stop %0d", t), 2000);
      expect_value($sformatf("stop %0d fault", t), 32'(fault), 32'(illegal[t]));
      expect_value($sformatf("stop %0d pushes", t), 32'(sink_logged[0]), 32'(pushes[t]));
    end
  endtask

  // Ports exactly once: every instruction of a mispredicted path reads x28,
  // and the sources run dry and refill at random
  task automatic test_port_shadow();
    clear_code();
    at = 0;
    emit(addi(1, 0, 30));
    emit(addi(2, 28, 0));
    emit(add(29, 2, 28));
    emit(addi(1, 1, -1));
    emit(branch(3'b001, 1, 0, -12));
    emit(add(28, 28, 29));
    emit(branch(3'b000, 28, 28, 12));
    emit(add(28, 28, 28));
    emit(add(28, 28, 28));
    emit(add(30, 30, 31));
    emit(addi(31, 30, 0));
    emit(ECALL);
    for (int round = 0; round < 4; round++) begin
      random_models();
      run_and_check($sformatf("port shadow %0d", round), 20000);
    end
  endtask

  // An outside stop with loads, stores and FPU work in flight, then a start
  // elsewhere: the second program must see nothing of the first
  task automatic test_start_stop();
    int earlier;
    int stale;
    logic [36:0] expected;
    clear_code();
    at = 0;
    emit(addi(21, 0, 256));
    emit(addi(1, 0, 5));
    emit(fp(5'b00011, 28, 1, 1, 3'b000));
    emit(fp(5'b00010, 28, 1, 1, 3'b000));
    emit(fp(5'b00010, 3, 1, 1, 3'b000));
    emit(load(3'b010, 4, 21, 0));
    emit(store(3'b010, 4, 21, 4));
    emit(fp(5'b00011, 28, 1, 1, 3'b000));
    emit(jal(0, -16));
    at = 64;
    emit(addi(1, 0, 9));
    emit(add(29, 1, 0));
    emit(fp(5'b00000, 29, 1, 1, 3'b000));
    emit(ECALL);
    at = 80;
    emit(32'h0000_0000);
    quiet_models();
    load_latency_min = 3;
    load_latency_max = 9;
    reset_core();
    pulse_start(0);
    repeat (30) @(posedge clk);
    while (!(fpu_valid && (fpu_op == FPU_FDIV))) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    pulse_stop();
    @(posedge clk);
    if (running) begin
      fail("stop did not stop the core");
    end
    earlier = sink_logged[1];
    stale = sink_logged[0];
    pulse_start(64);
    repeat (200) @(posedge clk);
    if (running | fault) begin
      fail("second program did not end with ecall");
    end
    expect_value("restart pushes", 32'(sink_logged[1] - earlier), 32'd2);
    expect_value("restart value", sink_log[1][earlier], 32'd9);
    expected = fpu_model(FPU_FADD, 3'd0, 32'd9, 32'd9, 32'd0);
    expect_value("restart FPU value", sink_log[1][earlier + 1], expected[31:0]);
    expect_value("no stale push after restart", 32'(sink_logged[0]), 32'(stale));
    pulse_start(80);
    repeat (60) @(posedge clk);
    expect_value("fault on an illegal word", 32'(fault), 32'd1);
    pulse_stop();
    @(posedge clk);
    expect_value("fault cleared by stop", 32'(fault), 32'd0);
  endtask

  // An outside stop, and a reset, each while an FPU push to x30 or x31 is in
  // flight: that result is dropped, so the reservation it held must go with
  // it, and the next program's ALU writes to x30 and x31 must push at once
  task automatic test_stop_drops_reservation();
    int earlier [4];
    string name;
    clear_code();
    at = 0;
    emit(addi(1, 0, 3));
    emit(addi(2, 0, 5));
    emit(fp(5'b00011, 31, 1, 2, 3'b000));
    emit(jal(0, -4));
    at = 32;
    emit(addi(1, 0, 3));
    emit(addi(2, 0, 5));
    emit(fp(5'b00011, 30, 1, 2, 3'b000));
    emit(jal(0, -4));
    at = 64;
    emit(addi(30, 0, 12'h3c));
    emit(addi(31, 0, 12'h5a));
    emit(ECALL);
    for (int scenario = 0; scenario < 4; scenario++) begin
      logic [4:0] port;
      bit by_reset;
      port = (scenario % 2 == 0) ? 5'd31 : 5'd30;
      by_reset = scenario >= 2;
      if (by_reset) begin
        name = $sformatf("reset with an FPU push to x%0d in flight", port);
      end else begin
        name = $sformatf("stop with an FPU push to x%0d in flight", port);
      end
      quiet_models();
      reset_core();
      pulse_start((port == 5'd31) ? 0 : 32);
      repeat (40) @(posedge clk);
      for (int wait_cycles = 0; !(fpu_valid && (fpu_op == FPU_FDIV) && (fpu_tag[4:0] == port)); wait_cycles++) begin
        if (wait_cycles == 100) begin
          fail($sformatf("%s: no fdiv issued", name));
          break;
        end
        @(posedge clk);
      end
      repeat (2) @(posedge clk);
      if (by_reset) begin
        @(negedge clk);
        rst <= 1'b1;
        repeat (4) @(negedge clk);
        rst <= 1'b0;
        @(negedge clk);
      end else begin
        pulse_stop();
      end
      repeat (20) @(posedge clk);
      if (running) begin
        fail($sformatf("%s: the core did not stop", name));
      end
      for (int k = 2; k < 4; k++) begin
        earlier[k] = sink_logged[k];
      end
      pulse_start(64);
      repeat (40) @(posedge clk);
      expect_value($sformatf("%s: second program ended with ecall", name), 32'(running | fault), 32'd0);
      expect_value($sformatf("%s: x30 pushes", name), 32'(sink_logged[2] - earlier[2]), 32'd1);
      expect_value($sformatf("%s: x31 pushes", name), 32'(sink_logged[3] - earlier[3]), 32'd1);
      expect_value($sformatf("%s: x30 word", name), sink_log[2][earlier[2]], 32'h3c);
      expect_value($sformatf("%s: x31 word", name), sink_log[3][earlier[3]], 32'h5a);
    end
  endtask

  // Delivers words to an input port one at a time, each only after the port
  // has stood empty for a while, so that the reader is waiting in EX
  task automatic starve_and_feed(input int k, input int words);
    int seen;
    for (int i = 0; i < words; i++) begin
      repeat (10) @(posedge clk);
      seen = popped[k];
      source_percent[k] = 100;
      @(posedge clk);
      source_percent[k] = 0;
      for (int wait_cycles = 0; (wait_cycles < 400) && (popped[k] == seen); wait_cycles++) begin
        @(posedge clk);
      end
    end
  endtask

  // A consumer stalled in EX on a port keeps the value forwarded from MEM on
  // each operand path, after its producer has moved on
  task automatic test_forward_hold();
    int ran;
    clear_code();
    at = 0;
    emit(addi(1, 0, 2));
    for (int i = 0; i < 3; i++) begin
      emit(addi(3, 0, 5 + i));
      emit(add(28, 28, 3));
      emit(addi(4, 0, 7 + i));
      emit(add(28, 4, 29));
      emit(addi(6, 0, 9 + i));
      emit(fp4(7'b1000011, 28, 29, 1, 6, 3'b000));
      emit(addi(7, 0, 11 + i));
      emit(csr(3'b001, 8, CSR_FFLAGS, 7));
      emit(add(29, 8, 28));
    end
    emit(ECALL);
    quiet_models();
    model_run(0);
    source_percent[0] = 0;
    source_percent[1] = 0;
    fork
      run_core(0, 5000, ran);
      starve_and_feed(0, 6);
      starve_and_feed(1, 6);
    join
    check_against_model("forward hold");
  endtask

  // FPU pushes reserve output space at issue: with the port not draining, the
  // fifth FPU push must wait for space, and an ALU push waits for all of them
  task automatic test_reservation();
    int ran;
    clear_code();
    at = 0;
    emit(addi(1, 0, 3));
    emit(addi(2, 0, 5));
    for (int i = 0; i < 7; i++) begin
      emit(fp(5'b00010, 28, 1, 2, 3'b000));
    end
    emit(add(28, 1, 2));
    for (int i = 0; i < 5; i++) begin
      emit(fp(5'b00000, 29, 1, 2, 3'b000));
      emit(addi(29, 1, i));
    end
    emit(load(3'b010, 28, 0, 256));
    emit(load(3'b001, 29, 0, 262));
    emit(load(3'b010, 31, 0, 264));
    emit(ECALL);
    quiet_models();
    sink_percent[0] = 0;
    sink_percent[1] = 0;
    model_run(0);
    fork
      run_core(0, 5000, ran);
      begin
        repeat (60) @(posedge clk);
        sink_percent[0] = 25;
        sink_percent[1] = 25;
      end
    join
    check_against_model("reservation");
  endtask

  // A load reply that cannot move on at once is held in MEM: a load to a full
  // port, and a load whose reply meets an FPU result at the write port. Then
  // port writes right behind loads to the same port.
  task automatic test_load_wait();
    int ran;
    clear_code();
    at = 0;
    emit(addi(1, 0, 3));
    for (int i = 0; i < 4; i++) begin
      emit(addi(28, 0, i));
    end
    emit(load(3'b010, 28, 0, 256));
    emit(load(3'b100, 29, 0, 261));
    emit(fp(5'b00010, 5, 1, 1, 3'b000));
    emit(fp(5'b00010, 6, 1, 1, 3'b000));
    emit(load(3'b010, 7, 0, 264));
    emit(add(28, 7, 5));
    emit(add(28, 6, 0));
    emit(load(3'b010, 28, 0, 268));
    emit(addi(28, 0, 5));
    emit(load(3'b010, 30, 0, 272));
    emit(addi(30, 0, 6));
    emit(ECALL);
    quiet_models();
    sink_percent[0] = 0;
    load_latency_min = 3;
    load_latency_max = 3;
    model_run(0);
    fork
      run_core(0, 2000, ran);
      begin
        repeat (80) @(posedge clk);
        sink_percent[0] = 100;
      end
    join
    check_against_model("load wait");
  endtask

  // An integer write after an FPU write of the same register must land last
  task automatic test_write_after_fpu();
    int ran;
    clear_code();
    at = 0;
    emit(addi(1, 0, 3));
    emit(fp(5'b00010, 5, 1, 1, 3'b000));
    emit(addi(5, 0, 1));
    for (int i = 0; i < 6; i++) begin
      emit(addi(9, 9, 1));
    end
    emit(add(28, 5, 0));
    emit(fp(5'b00010, 6, 1, 1, 3'b000));
    emit(load(3'b010, 6, 0, 256));
    for (int i = 0; i < 6; i++) begin
      emit(addi(9, 9, 1));
    end
    emit(add(28, 6, 0));
    emit(fp(5'b00011, 7, 1, 1, 3'b000));
    emit(addi(7, 0, 2));
    for (int i = 0; i < 14; i++) begin
      emit(addi(9, 9, 1));
    end
    emit(add(28, 7, 0));
    emit(ECALL);
    quiet_models();
    load_latency_min = 1;
    load_latency_max = 1;
    model_run(0);
    run_core(0, 2000, ran);
    check_against_model("write after FPU");
    expect_value("integer write lands last", sink_log[0][0], 32'd1);
    expect_value("integer write lands after a divide", sink_log[0][2], 32'd2);
  endtask

  // fdiv to x28, then an ALU write to x28: the ALU push waits for the
  // quotient, first while the divider runs and then while the quotient waits in
  // a slot behind a full port
  task automatic test_divide_push_order();
    int          ran;
    int          drain_cycle;
    logic [36:0] first;
    logic [36:0] second;
    logic [31:0] expected [$];
    clear_code();
    at = 0;
    emit(addi(1, 0, 3));
    emit(addi(2, 0, 5));
    emit(fp(5'b00011, 28, 1, 2, 3'b000));
    emit(add(28, 1, 2));
    emit(addi(28, 0, 1));
    emit(addi(28, 0, 2));
    emit(fp(5'b00011, 28, 2, 1, 3'b000));
    emit(add(28, 2, 2));
    emit(ECALL);
    quiet_models();
    sink_percent[0] = 0;
    model_run(0);
    fork
      run_core(0, 2000, ran);
      begin
        repeat (100) @(posedge clk);
        drain_cycle = cycle;
        sink_percent[0] = 100;
      end
    join
    check_against_model("divide push order");
    first = fpu_model(FPU_FDIV, 3'd0, 32'd3, 32'd5, 32'd0);
    second = fpu_model(FPU_FDIV, 3'd0, 32'd5, 32'd3, 32'd0);
    expected = '{first[31:0], 32'd8, 32'd1, 32'd2, second[31:0], 32'd10};
    expect_pushes("divide push order", 0, expected);
    expect_value("second quotient returned before the port drained", 32'(last_fpu_result < drain_cycle), 32'd1);
  endtask

  // fmul to x28 and at once a load to x28 whose reply comes first: the load
  // pushes after the product, once straight behind it and once behind a
  // product held in a slot
  task automatic test_load_after_fpu();
    int          ran;
    int          drain_cycle;
    logic [36:0] first;
    logic [36:0] second;
    logic [31:0] expected [$];
    clear_code();
    at = 0;
    emit(addi(1, 0, 3));
    emit(addi(21, 0, 256));
    emit(fp(5'b00010, 28, 1, 1, 3'b000));
    emit(load(3'b010, 28, 21, 8));
    emit(addi(28, 0, 1));
    emit(addi(28, 0, 2));
    emit(fp(5'b00010, 28, 1, 21, 3'b000));
    emit(load(3'b010, 28, 21, 12));
    emit(ECALL);
    quiet_models();
    load_latency_min = 1;
    load_latency_max = 1;
    sink_percent[0] = 0;
    model_run(0);
    fork
      run_core(0, 2000, ran);
      begin
        repeat (100) @(posedge clk);
        drain_cycle = cycle;
        sink_percent[0] = 100;
      end
    join
    check_against_model("load after FPU");
    first = fpu_model(FPU_FMUL, 3'd0, 32'd3, 32'd3, 32'd0);
    second = fpu_model(FPU_FMUL, 3'd0, 32'd3, 32'd256, 32'd0);
    expected = '{first[31:0], initial_memory[66], 32'd1, 32'd2, second[31:0], initial_memory[67]};
    expect_pushes("load after FPU", 0, expected);
    expect_value("first reply came before the product", 32'(reply_cycle[0] < sink_cycle[0][0]), 32'd1);
    expect_value("second product returned before the port drained", 32'(last_fpu_result < drain_cycle), 32'd1);
  endtask

  // A forward branch near the end of the block, predicted not taken and taken:
  // its wrong path fetches the next block's first word, which misses and must
  // not ask for a refill. The branch is in EX at the miss in the first program
  // and in ID in the second.
  task automatic test_wrong_path_miss();
    int          filler;
    logic [31:0] expected [$];

    // Branch in the next to last word, taken to the last word. The retiring
    // path needs the next block too, but only after the redirect has fetched
    // the last word again. A slow load ahead holds the branch in EX for 20
    // cycles, so an early refill would replace the block before that fetch.
    clear_code();
    at = 0;
    emit(addi(1, 0, 5));
    emit(addi(2, 0, 7));
    emit(addi(3, 0, 0));
    emit(addi(21, 0, 256));
    emit(add(28, 1, 0));
    filler = 0;
    while (at < STORE_DEPTH - 3) begin
      emit(addi(3, 3, 1));
      filler++;
    end
    emit(load(3'b010, 5, 21, 0));
    emit(branch(3'b001, 1, 2, 4));
    emit(add(28, 3, 0));
    emit(add(28, 2, 0));
    emit(ECALL);
    quiet_models();
    load_latency_min = 20;
    load_latency_max = 20;
    run_and_check("wrong path miss, branch in EX", 2000);
    expected = '{32'd5, 32'(filler), 32'd7};
    expect_pushes("wrong path miss, branch in EX", 0, expected);
    expect_value("branch in EX: refills", 32'(refills), 32'd2);
    expect_value("branch in EX: first block", 32'(refill_bases[0]), 32'd0);
    expect_value("branch in EX: second block", 32'(refill_bases[1]), 32'(STORE_DEPTH));

    // Branch in the last word, taken to a third block
    clear_code();
    at = 0;
    emit(addi(1, 0, 5));
    emit(addi(2, 0, 7));
    emit(addi(3, 0, 0));
    emit(add(28, 1, 0));
    filler = 0;
    while (at < STORE_DEPTH - 1) begin
      emit(addi(3, 3, 1));
      filler++;
    end
    emit(branch(3'b001, 1, 2, 4 * (3 * STORE_DEPTH - at)));
    emit(add(28, 2, 2));
    at = 3 * STORE_DEPTH;
    emit(add(28, 3, 0));
    emit(ECALL);
    quiet_models();
    run_and_check("wrong path miss, branch in ID", 2000);
    expected = '{32'd5, 32'(filler)};
    expect_pushes("wrong path miss, branch in ID", 0, expected);
    expect_value("branch in ID: refills", 32'(refills), 32'd2);
    expect_value("branch in ID: first block", 32'(refill_bases[0]), 32'd0);
    expect_value("branch in ID: second block", 32'(refill_bases[1]), 32'(3 * STORE_DEPTH));
  endtask

  // A loop of FMAs on network operands, closed by a folded jal, with results to
  // a port that the router drains each cycle: one FMA issues every cycle
  int fpu_issues = 0;

  always @(posedge clk) begin
    if (fpu_valid) begin
      fpu_issues <= fpu_issues + 1;
    end
  end

  task automatic test_fma_stream();
    int issued;
    int pushed;
    clear_code();
    at = 0;
    for (int i = 0; i < 15; i++) begin
      emit(fp4(7'b1000011, 28, 28, 29, 1, 3'b000));
    end
    emit(jal(0, -60));
    at = 100;
    emit(addi(1, 0, 1));
    emit(jal(0, -404));
    quiet_models();
    reset_core();
    pulse_start(100);
    repeat (200) @(posedge clk);
    issued = fpu_issues;
    pushed = sink_logged[0];
    repeat (1000) @(posedge clk);
    expect_value("FMAs issued in 1000 cycles", 32'(fpu_issues - issued), 32'd1000);
    expect_value("FMA results pushed in 1000 cycles", 32'(sink_logged[0] - pushed), 32'd1000);
    pulse_stop();
    repeat (8) @(posedge clk);
  endtask

  // Bursts of FMA results into ports that drain at part speed, so results
  // queue in the core while later ones keep returning
  task automatic test_fma_burst();
    clear_code();
    at = 0;
    emit(addi(1, 0, 1));
    for (int i = 0; i < 40; i++) begin
      emit(fp4(7'b1000011, 28 + 5'(i / 20), 28, 29, 1, 3'b000));
    end
    emit(add(28, 1, 1));
    emit(ECALL);
    for (int round = 0; round < 3; round++) begin
      quiet_models();
      sink_percent[0] = 40 + 20 * round;
      sink_percent[1] = 40 + 20 * round;
      run_and_check($sformatf("FMA burst %0d", round), 5000);
    end
  endtask

  // Random programs against the reference model
  function automatic logic [4:0] pick_destination();
    int r;
    r = random_below(100);
    if (r < 72) begin
      return 5'(1 + random_below(20));
    end else if (r < 82) begin
      return 5'd28;
    end else if (r < 88) begin
      return 5'd29;
    end else if (r < 92) begin
      return 5'd30;
    end else if (r < 95) begin
      return 5'd31;
    end
    return 5'd0;
  endfunction

  function automatic logic [4:0] pick_source();
    int r;
    r = random_below(100);
    if (r < 70) begin
      return 5'(1 + random_below(20));
    end else if (r < 78) begin
      return 5'd0;
    end else if (r < 87) begin
      return 5'd28;
    end else if (r < 94) begin
      return 5'd29;
    end else if (r < 97) begin
      return 5'd30;
    end
    return 5'd31;
  endfunction

  function automatic logic [2:0] pick_rounding();
    int r;
    r = random_below(6);
    return (r == 5) ? 3'b111 : 3'(r);
  endfunction

  task automatic emit_simple();
    int          kind;
    int          choice;
    logic [2:0]  funct3;
    logic [4:0]  funct5;
    logic [2:0]  sizes [5];
    sizes = '{3'b000, 3'b001, 3'b010, 3'b100, 3'b101};
    kind = random_below(100);
    if (kind < 28) begin
      funct3 = 3'(random_below(8));
      emit(op_r({1'b0, ((funct3 == 3'b000) || (funct3 == 3'b101)) && percent(50), 5'd0},
                pick_source(), pick_source(), funct3, pick_destination(), 7'b0110011));
    end else if (kind < 46) begin
      funct3 = 3'(random_below(8));
      if (funct3 == 3'b001) begin
        emit(op_i(random_below(32), pick_source(), funct3, pick_destination(), 7'b0010011));
      end else if (funct3 == 3'b101) begin
        emit(op_i(random_below(32) + (percent(50) ? 1024 : 0), pick_source(), funct3, pick_destination(), 7'b0010011));
      end else begin
        emit(op_i(random_below(4096), pick_source(), funct3, pick_destination(), 7'b0010011));
      end
    end else if (kind < 50) begin
      emit(lui(pick_destination(), 20'(random_word())));
    end else if (kind < 52) begin
      emit({20'(random_word()), pick_destination(), 7'b0010111});
    end else if (kind < 60) begin
      funct3 = sizes[random_below(5)];
      emit(load(funct3, pick_destination(), 21, (funct3[1:0] == 2'b10) ? 4 * random_below(16)
                                                : (funct3[1:0] == 2'b01) ? 2 * random_below(32) : random_below(64)));
    end else if (kind < 68) begin
      funct3 = sizes[random_below(3)];
      emit(store(funct3, pick_source(), 21, (funct3 == 3'b010) ? 4 * random_below(16)
                                           : (funct3 == 3'b001) ? 2 * random_below(32) : random_below(64)));
    end else if (kind < 84) begin
      if (percent(20)) begin
        emit(fp4(7'b1000011 | 7'(random_below(4) << 2), pick_destination(), pick_source(), pick_source(), pick_source(), pick_rounding()));
      end else begin
        choice = random_below(12);
        unique case (choice)
          0: emit(fp(5'b00000, pick_destination(), pick_source(), pick_source(), pick_rounding()));
          1: emit(fp(5'b00001, pick_destination(), pick_source(), pick_source(), pick_rounding()));
          2, 3: emit(fp(5'b00010, pick_destination(), pick_source(), pick_source(), pick_rounding()));
          4: emit(percent(50) ? fp(5'b00011, pick_destination(), pick_source(), pick_source(), pick_rounding())
                              : fp(5'b01011, pick_destination(), pick_source(), 5'd0, pick_rounding()));
          5: emit(fp(5'b00100, pick_destination(), pick_source(), pick_source(), 3'(random_below(3))));
          6: emit(fp(5'b00101, pick_destination(), pick_source(), pick_source(), 3'(random_below(2))));
          7: emit(fp(5'b10100, pick_destination(), pick_source(), pick_source(), 3'(random_below(3))));
          8: emit(fp(5'b11000, pick_destination(), pick_source(), 5'(random_below(2)), pick_rounding()));
          9: emit(fp(5'b11010, pick_destination(), pick_source(), 5'(random_below(2)), pick_rounding()));
          10: emit(fp(5'b11100, pick_destination(), pick_source(), 5'd0, 3'b001));
          default: emit(fp(5'b00010, 28, pick_source(), pick_source(), pick_rounding()));
        endcase
      end
    end else if (kind < 88) begin
      choice = random_below(6);
      unique case (choice)
        0: emit(csr(3'b010, pick_destination(), CSR_FFLAGS, 0));
        1: emit(csr(3'b010, pick_destination(), CSR_FCSR, 0));
        2: emit(csr(3'b101, pick_destination(), CSR_FRM, 5'(random_below(5))));
        3: emit(csr(3'b001, pick_destination(), CSR_FFLAGS, pick_source()));
        4: emit(csr(3'b111, pick_destination(), CSR_FFLAGS, 5'(random_below(32))));
        default: emit(csr(3'b110, 0, CSR_FFLAGS, 5'(random_below(32))));
      endcase
    end else if (kind < 90) begin
      emit(FENCE);
    end else begin
      emit(add(28 + 5'(random_below(2)), pick_source(), pick_source()));
    end
  endtask

  task automatic emit_segment();
    int kind;
    int skip;
    int body;
    logic [4:0] link;
    kind = random_below(100);
    if (kind < 55) begin
      emit_simple();
    end else if (kind < 68) begin
      skip = 1 + random_below(3);
      emit(branch(3'(random_below(2) + (percent(67) ? 4 + 2 * random_below(2) : 0)), pick_source(), pick_source(), 4 * (skip + 1)));
      repeat (skip) emit_simple();
    end else if (kind < 78) begin
      body = 1 + random_below(4);
      emit(addi(26, 0, 1 + random_below(4)));
      repeat (body) emit_simple();
      emit(addi(26, 26, -1));
      emit(branch(3'b001, 26, 0, -4 * (body + 1)));
    end else if (kind < 84) begin
      skip = 1 + random_below(3);
      link = percent(50) ? 5'd0 : 5'd27;
      emit(jal(link, 4 * (skip + 1)));
      repeat (skip) emit_simple();
      if (link != 5'd0) begin
        emit(add(28, 27, 0));
      end
    end else if (kind < 90) begin
      link = percent(50) ? 5'd0 : 5'd25;
      emit({20'd0, 5'd27, 7'b0010111});
      emit(jalr(link, 27, 12));
      emit_simple();
      if (link != 5'd0) begin
        emit(add(29, 25, 0));
      end
    end else begin
      body = 1 + random_below(4);
      emit(addi(26, 0, 1 + random_below(4)));
      repeat (body) emit_simple();
      emit(addi(26, 26, -1));
      emit(branch(3'b000, 26, 0, 8));
      emit(jal(0, -4 * (body + 2)));
    end
  endtask

  task automatic build_random_program(input bit end_illegal);
    clear_code();
    at = 0;
    for (int r = 1; r <= 20; r++) begin
      emit_constant(5'(r), random_word());
    end
    emit(addi(21, 0, 256));
    emit(csr(3'b101, 0, CSR_FRM, 5'(random_below(5))));
    for (int s = 0; s < 50 + random_below(50); s++) begin
      emit_segment();
    end
    for (int r = 1; r <= 20; r++) begin
      emit(add(28 + 5'(r % 2), 5'(r), 0));
    end
    emit(csr(3'b010, 1, CSR_FCSR, 0));
    emit(add(28, 1, 0));
    emit(end_illegal ? 32'hFFFF_FFFF : ECALL);
  endtask

  task automatic test_random(input int programs);
    int instructions;
    int port_words;
    int refill_total;
    int faults;
    instructions = 0;
    port_words = 0;
    refill_total = 0;
    faults = 0;
    for (int p = 0; p < programs; p++) begin
      build_random_program(percent(10));
      load_streams();
      if (p % 4 == 0) begin
        quiet_models();
      end else begin
        random_models();
      end
      run_and_check($sformatf("random %0d", p), 200000);
      instructions += model_steps;
      for (int k = 0; k < 4; k++) begin
        port_words += popped[k] + sink_logged[k];
      end
      refill_total += refills;
      faults += int'(fault);
    end
    $display("random: %0d programs, %0d instructions, %0d port words, %0d refills, %0d ended in a fault",
             programs, instructions, port_words, refill_total, faults);
  endtask

  // Watchdog
  // Watchdog
  initial begin
    #(5ms);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Runs: +test=directed, +test=random or all; +seed and +programs for the random ones
  initial begin
    int programs;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    end
    if (!$value$plusargs("programs=%d", programs)) begin
      programs = 200;
    end
    quiet_models();
    load_streams();

    if ((test_name == "all") || (test_name == "directed")) begin
      test_alu();
      test_branch_penalty();
      test_jalr_refill();
      test_fold();
      test_latencies();
      test_fence();
      test_stops();
      test_port_shadow();
      test_start_stop();
      test_stop_drops_reservation();
      test_forward_hold();
      test_reservation();
      test_write_after_fpu();
      test_load_wait();
      test_divide_push_order();
      test_load_after_fpu();
      test_wrong_path_miss();
      test_fma_stream();
      test_fma_burst();
    end
    if ((test_name == "all") || (test_name == "random")) begin
      test_random(programs);
    end

    $display("%0d checks, %0d errors", checks, errors);
    if ((errors == 0) && (checks > 0)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
