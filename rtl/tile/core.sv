// RV32I core with Zicsr and Zfinx in five stages (IF, ID, EX, MEM, WB).
// Registers x28 to x31 are network ports. EX reads them straight from the FIFO
// heads and pops or pushes only in the cycle the instruction leaves EX, which
// no older instruction can cancel, so every pop and push belongs to a retiring
// instruction. FPU operations issue from EX and write back through a
// scoreboard, and their port pushes reserve FIFO space at issue.
module core
  import trumpeter_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic              stop,
  input  logic [11:0]       start_pc,
  output logic              running,
  output logic              fault,
  output logic [9:0]        fetch_addr,
  input  logic              fetch_hit,
  input  logic [31:0]       fetch_data,
  output logic              refill_req,
  output logic [9:0]        refill_addr,
  input  logic              refill_ack,
  input  logic [1:0]        p_in_valid,
  input  logic [1:0][31:0]  p_in_data,
  output logic [1:0]        p_in_pop,
  output logic [1:0]        p_out_push,
  output logic [1:0][31:0]  p_out_data,
  input  logic [1:0][2:0]   p_out_free,
  output logic              mem_valid,
  output logic              mem_store,
  output logic [31:0]       mem_addr,
  output logic [31:0]       mem_wdata,
  output logic [3:0]        mem_mask,
  input  logic              mem_ready,
  input  logic              load_valid,
  input  logic [31:0]       load_data,
  input  logic              stores_pending,
  output logic              bw_push,
  output logic [31:0]       bw_data,
  input  logic              bw_full,
  output logic              cmd_push,
  output logic [31:0]       cmd_data,
  input  logic              cmd_full,
  input  logic              br_valid,
  input  logic [31:0]       br_data,
  output logic              br_pop,
  input  logic              done_valid,
  input  logic [31:0]       done_data,
  output logic              done_pop,
  output logic              fpu_valid,
  output fpu_op_e           fpu_op,
  output logic [2:0]        fpu_rm,
  output logic [31:0]       fpu_a,
  output logic [31:0]       fpu_b,
  output logic [31:0]       fpu_c,
  output logic [5:0]        fpu_tag,
  input  logic              fpu_ready,
  input  logic              fpu_out_valid,
  input  logic [31:0]       fpu_out_result,
  input  logic [4:0]        fpu_out_flags,
  input  logic [5:0]        fpu_out_tag
);

  // Operand sources, one-hot: held value, MEM forward, x28, x29, x30, x31
  localparam int SOURCES = 6;
  localparam logic [SOURCES-1:0] SOURCE_HELD = 6'b000001;

  // Run control
  logic       running_q;
  logic       fault_q;
  logic       epoch;
  logic       halt;
  logic       halt_fault;
  logic       clear;

  // Fetch to decode
  logic        decode_valid;
  logic [31:0] decode_instr;
  logic [9:0]  decode_pc;
  logic        decode_ready;
  logic        redirect;
  logic [9:0]  redirect_addr;
  logic        redirect_pending;
  logic        execute_live;
  logic        older_may_redirect;

  // Decode fields
  logic        decoded_illegal;
  logic        decoded_a_from_rs1;
  logic        decoded_a_is_pc;
  logic        decoded_b_from_rs2;
  logic        decoded_b_is_link;
  logic        decoded_b_is_csr;
  logic        decoded_c_from_register;
  logic [4:0]  decoded_c_index;
  logic [31:0] decoded_immediate;
  logic        decoded_writes_rd;
  logic [2:0]  decoded_alu_funct3;
  logic        decoded_alu_alternate;
  logic        decoded_alu_subtract;
  logic        decoded_alu_unsigned;
  logic        decoded_alu_pass_b;
  logic        decoded_is_load;
  logic        decoded_is_store;
  logic        decoded_is_branch;
  logic        decoded_is_jalr;
  logic        decoded_jump_misaligned;
  logic        decoded_is_fpu;
  fpu_op_e     decoded_fpu_operation;
  logic [2:0]  decoded_fpu_rounding;
  logic        decoded_fpu_iterative;
  logic        decoded_is_csr;
  logic        decoded_csr_writes;
  logic [4:0]  decoded_csr_select;
  logic        decoded_is_fence;
  logic        decoded_is_system_stop;

  // Decode stage
  logic [2:0][4:0]         source_index;
  logic [2:0]              source_used;
  logic [2:0][31:0]        register_value;
  logic [2:0][31:0]        source_value;
  logic [2:0][SOURCES-1:0] source_select;
  logic [2:0][3:0]         source_port;
  logic [2:0]              source_hazard;
  logic [4:0]              destination;
  logic                    writes_register;
  logic [3:0]              writes_port;
  logic                    destination_pending;
  logic                    csr_wait;
  logic                    decode_stall;
  logic                    decode_advance;
  logic [9:0]              decode_link;
  logic [9:0]              branch_target;
  logic [9:0]              recovery;
  logic [31:0]             csr_read_data;
  logic [31:0]             operand_a_held;
  logic [31:0]             operand_b_held;
  logic [31:0]             operand_c_held;
  logic                    frm_invalid;
  logic                    decode_may_redirect;

  // Execute stage registers
  logic               execute_valid;
  logic [31:0]        execute_a;
  logic [31:0]        execute_b;
  logic [31:0]        execute_c;
  logic [SOURCES-1:0] execute_a_select;
  logic [SOURCES-1:0] execute_b_select;
  logic [SOURCES-1:0] execute_c_select;
  logic [3:0]         execute_pops;
  logic [3:0]         execute_pushes;
  logic [4:0]         execute_rd;
  logic               execute_writes_register;
  logic [2:0]         execute_funct3;
  logic [2:0]         execute_alu_funct3;
  logic               execute_alu_alternate;
  logic               execute_alu_subtract;
  logic               execute_alu_unsigned;
  logic               execute_alu_pass_b;
  logic               execute_is_load;
  logic               execute_is_store;
  logic               execute_is_branch;
  logic               execute_predicted;
  logic [9:0]         execute_recovery;
  logic               execute_is_jalr;
  logic               execute_jump_misaligned;
  logic [11:0]        execute_jalr_offset;
  logic               execute_is_fpu;
  fpu_op_e            execute_fpu_operation;
  logic [2:0]         execute_fpu_rounding;
  logic               execute_fpu_iterative;
  logic               execute_is_csr;
  logic               execute_csr_writes;
  logic [2:0]         execute_csr_target;
  logic               execute_is_fence;
  logic               execute_is_system_stop;
  logic               execute_is_illegal;

  // Execute stage
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] alu_result;
  logic        alu_less;
  logic        alu_equal;
  logic        taken;
  logic [11:0] jalr_sum;
  logic        dynamic_fault;
  logic        execute_stops;
  logic        jump_fault;
  logic        draining;
  logic        memory_fault;
  logic        drained;
  logic        pops_ready;
  logic [3:0]  alu_space;
  logic [3:0]  fpu_space;
  logic [3:0]  push_space;
  logic [3:0]  execute_port_writes;
  logic        pushes_ready;
  logic        fpu_issue_ready;
  logic        execute_ready;
  logic        execute_advance;
  logic        execute_accepts;
  logic        execute_needs_memory;
  logic [31:0] csr_new_value;
  logic        csr_write;
  logic [2:0]  frm;

  // Memory stage
  logic        memory_valid;
  logic        memory_is_load;
  logic        memory_is_store;
  logic        memory_is_fence;
  logic        memory_writes_register;
  logic [3:0]  memory_pushes;
  logic [4:0]  memory_rd;
  logic [2:0]  memory_funct3;
  logic [31:0] memory_result;
  logic [31:0] memory_store_data;
  logic        memory_requested;
  logic        memory_load_done;
  logic [31:0] memory_load_buffer;
  logic [31:0] load_extracted;
  logic [31:0] load_word;
  logic        load_arrival;
  logic [3:0]  memory_port_load;
  logic        memory_done;
  logic        memory_advance;
  logic        memory_accepts;

  // Writeback stage
  logic        writeback_valid;
  logic [4:0]  writeback_rd;
  logic [31:0] writeback_data;
  logic        writeback_hold;
  logic        writeback_accepts;
  logic        register_write;
  logic [4:0]  register_write_index;
  logic [31:0] register_write_data;

  // FPU results and bookkeeping
  logic        fpu_result_valid;
  logic [4:0]  fpu_result_rd;
  logic        fpu_register_write;
  logic [3:0]  fpu_push;
  logic [2:0]  fpu_inflight;
  logic [1:0]  queue_issue_ready;
  logic [1:0]  queue_idle;
  logic [1:0]  queue_push;
  logic [1:0][31:0] queue_data;
  logic        bw_reserved;
  logic        cmd_reserved;
  logic [27:1] pending;
  logic [31:0] scoreboard;

  // Port pushes
  logic [3:0]  alu_push;
  logic [3:0]  memory_push;
  logic [3:0]  all_push;
  logic [3:0][31:0] push_data;

  // Run control
  assign clear = start | stop | halt;
  assign running = running_q;
  assign fault = fault_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      fault_q <= 1'b0;
      epoch <= 1'b0;
    end else if (stop) begin
      running_q <= 1'b0;
      fault_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      fault_q <= 1'b0;
      epoch <= ~epoch;
    end else if (halt) begin
      running_q <= 1'b0;
      fault_q <= halt_fault;
    end
  end

  // Fetch
  core_fetch u_fetch (
    .clk               (clk),
    .rst               (rst),
    .running           (running_q),
    .start             (start),
    .clear             (clear),
    .start_addr        (start_pc[11:2]),
    .fetch_addr        (fetch_addr),
    .fetch_hit         (fetch_hit),
    .fetch_data        (fetch_data),
    .refill_req        (refill_req),
    .refill_addr       (refill_addr),
    .refill_ack        (refill_ack),
    .redirect          (redirect),
    .redirect_addr     (redirect_addr),
    .older_may_redirect(older_may_redirect),
    .decode_ready      (decode_ready),
    .decode_valid      (decode_valid),
    .decode_instr      (decode_instr),
    .decode_pc         (decode_pc),
    .redirect_pending  (redirect_pending)
  );

  // In the cycle after a redirect, the instructions in ID and EX are from the
  // wrong path and are dropped
  assign execute_live = execute_valid & ~redirect_pending;

  // Decode
  core_decode u_decode (
    .instr          (decode_instr),
    .illegal        (decoded_illegal),
    .a_from_rs1     (decoded_a_from_rs1),
    .a_is_pc        (decoded_a_is_pc),
    .b_from_rs2     (decoded_b_from_rs2),
    .b_is_link      (decoded_b_is_link),
    .b_is_csr       (decoded_b_is_csr),
    .c_from_register(decoded_c_from_register),
    .c_index        (decoded_c_index),
    .immediate      (decoded_immediate),
    .writes_rd      (decoded_writes_rd),
    .alu_funct3     (decoded_alu_funct3),
    .alu_alternate  (decoded_alu_alternate),
    .alu_subtract   (decoded_alu_subtract),
    .alu_unsigned   (decoded_alu_unsigned),
    .alu_pass_b     (decoded_alu_pass_b),
    .is_load        (decoded_is_load),
    .is_store       (decoded_is_store),
    .is_branch      (decoded_is_branch),
    .is_jalr        (decoded_is_jalr),
    .jump_misaligned(decoded_jump_misaligned),
    .is_fpu         (decoded_is_fpu),
    .fpu_operation  (decoded_fpu_operation),
    .fpu_rounding   (decoded_fpu_rounding),
    .fpu_iterative  (decoded_fpu_iterative),
    .is_csr         (decoded_is_csr),
    .csr_writes     (decoded_csr_writes),
    .csr_select     (decoded_csr_select),
    .is_fence       (decoded_is_fence),
    .is_system_stop (decoded_is_system_stop)
  );

  // Register file
  core_regfile u_regfile (
    .clk         (clk),
    .read_index_a(source_index[0]),
    .read_index_b(source_index[1]),
    .read_index_c(source_index[2]),
    .read_data_a (register_value[0]),
    .read_data_b (register_value[1]),
    .read_data_c (register_value[2]),
    .write_enable(register_write),
    .write_index (register_write_index),
    .write_data  (register_write_data)
  );

  // Operand sources
  assign source_index[0] = decode_instr[19:15];
  assign source_index[1] = decode_instr[24:20];
  assign source_index[2] = decoded_c_index;
  assign source_used = {decoded_c_from_register, decoded_b_from_rs2, decoded_a_from_rs1};

  // Each source reads a port, takes the MEM result in EX (its producer is in
  // EX now), or is read here from WB, the returning FPU result or the file.
  // A load or FPU result that is not ready yet stalls ID.
  for (genvar k = 0; k < 3; k++) begin : g_source
    logic is_register;
    logic in_execute;
    logic in_memory;
    logic in_writeback;
    logic from_fpu;

    assign is_register = source_used[k] & (source_index[k] != 5'd0) & (source_index[k] < 5'd28);
    assign source_port[k][0] = source_used[k] & (source_index[k] == 5'd28);
    assign source_port[k][1] = source_used[k] & (source_index[k] == 5'd29);
    assign source_port[k][2] = source_used[k] & (source_index[k] == 5'd30);
    assign source_port[k][3] = source_used[k] & (source_index[k] == 5'd31);
    assign in_execute = is_register & execute_live & execute_writes_register & (execute_rd == source_index[k]);
    assign in_memory = is_register & memory_valid & memory_writes_register & (memory_rd == source_index[k]);
    assign in_writeback = is_register & writeback_valid & (writeback_rd == source_index[k]);
    assign from_fpu = is_register & fpu_register_write & (fpu_result_rd == source_index[k]);

    assign source_hazard[k] = (in_execute & (execute_is_load | execute_is_fpu))
                            | (in_memory & memory_is_load)
                            | (is_register & scoreboard[source_index[k]] & ~from_fpu);
    assign source_select[k] = {source_port[k], in_execute, ~(|source_port[k]) & ~in_execute};

    assign source_value[k] = in_memory ? memory_result
                           : in_writeback ? writeback_data
                           : from_fpu ? fpu_out_result
                           : register_value[k];
  end

  // Destination
  assign destination = decode_instr[11:7];
  assign writes_register = decoded_writes_rd & (destination != 5'd0) & (destination < 5'd28);
  assign writes_port[0] = decoded_writes_rd & (destination == 5'd28);
  assign writes_port[1] = decoded_writes_rd & (destination == 5'd29);
  assign writes_port[2] = decoded_writes_rd & (destination == 5'd30);
  assign writes_port[3] = decoded_writes_rd & (destination == 5'd31);

  // A write to a register with an FPU result still due waits for it. The other
  // order needs no check: an older integer write always reaches the file before
  // a younger FPU result, even when WB is held for earlier FPU results.
  assign destination_pending = writes_register
    & ((scoreboard[destination] & ~(fpu_register_write & (fpu_result_rd == destination)))
     | (execute_live & execute_is_fpu & execute_writes_register & (execute_rd == destination)));

  // CSR accesses see fflags only with no FPU operation in flight
  assign csr_wait = decoded_is_csr & ((execute_live & (execute_is_csr | execute_is_fpu)) | (fpu_inflight != 3'd0));

  assign decode_stall = (|source_hazard) | destination_pending | csr_wait;
  assign decode_advance = decode_valid & ~redirect_pending & ~decode_stall & execute_accepts;
  assign decode_ready = ~decode_valid | redirect_pending | (~decode_stall & execute_accepts);

  // Branch recovery address and link
  assign decode_link = decode_pc + 10'd1;
  assign branch_target = decode_pc + {decode_instr[7], decode_instr[30:25], decode_instr[11:9]};
  assign recovery = decode_instr[31] ? decode_link : branch_target;

  // Held operand values
  assign operand_a_held = decoded_a_from_rs1 ? source_value[0] : {20'd0, decode_pc & {10{decoded_a_is_pc}}, 2'b00};

  always_comb begin
    if (decoded_b_from_rs2) begin
      operand_b_held = source_value[1];
    end else if (decoded_b_is_link) begin
      operand_b_held = {20'd0, decode_link, 2'b00};
    end else if (decoded_b_is_csr) begin
      operand_b_held = csr_read_data;
    end else begin
      operand_b_held = decoded_immediate;
    end
  end

  assign operand_c_held = decoded_c_from_register ? source_value[2] : {27'd0, decode_instr[19:15]};

  // Refill gate: a branch, jalr or stopping instruction in ID or EX
  assign frm_invalid = (frm > 3'd4);
  assign decode_may_redirect = decode_valid & ~redirect_pending
    & (decoded_is_branch | decoded_is_jalr | decoded_is_system_stop | decoded_illegal
     | (decoded_is_fpu & (decoded_fpu_rounding == 3'b111) & frm_invalid));
  assign older_may_redirect = decode_may_redirect
    | (execute_live & (execute_is_branch | execute_is_jalr | execute_stops))
    | draining;

  // Decode to execute register, control part
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      execute_valid <= 1'b0;
      execute_a_select <= SOURCE_HELD;
      execute_b_select <= SOURCE_HELD;
      execute_c_select <= SOURCE_HELD;
      execute_pops <= 4'd0;
      execute_pushes <= 4'd0;
      execute_writes_register <= 1'b0;
      execute_is_load <= 1'b0;
      execute_is_store <= 1'b0;
      execute_is_branch <= 1'b0;
      execute_is_jalr <= 1'b0;
      execute_jump_misaligned <= 1'b0;
      execute_is_fpu <= 1'b0;
      execute_fpu_iterative <= 1'b0;
      execute_is_csr <= 1'b0;
      execute_csr_writes <= 1'b0;
      execute_is_fence <= 1'b0;
      execute_is_system_stop <= 1'b0;
      execute_is_illegal <= 1'b0;
      execute_rd <= 5'd0;
      execute_fpu_operation <= FPU_FADD;
      execute_fpu_rounding <= 3'd0;
    end else if (execute_accepts) begin
      execute_valid <= decode_advance;
      if (decode_advance) begin
        execute_a_select <= source_select[0];
        execute_b_select <= source_select[1];
        execute_c_select <= source_select[2];
        execute_pops <= source_port[0] | source_port[1] | source_port[2];
        execute_pushes <= writes_port;
        execute_writes_register <= writes_register;
        execute_is_load <= decoded_is_load;
        execute_is_store <= decoded_is_store;
        execute_is_branch <= decoded_is_branch;
        execute_is_jalr <= decoded_is_jalr;
        execute_jump_misaligned <= decoded_jump_misaligned;
        execute_is_fpu <= decoded_is_fpu;
        execute_fpu_iterative <= decoded_fpu_iterative;
        execute_is_csr <= decoded_is_csr;
        execute_csr_writes <= decoded_csr_writes;
        execute_is_fence <= decoded_is_fence;
        execute_is_system_stop <= decoded_is_system_stop;
        execute_is_illegal <= decoded_illegal;
        execute_rd <= destination;
        execute_fpu_operation <= decoded_fpu_operation;
        execute_fpu_rounding <= decoded_fpu_rounding;
      end
    end else begin
      // EX holds, so a MEM forward is kept before its producer moves on
      if (execute_a_select[1]) begin
        execute_a_select <= SOURCE_HELD;
      end
      if (execute_b_select[1]) begin
        execute_b_select <= SOURCE_HELD;
      end
      if (execute_c_select[1]) begin
        execute_c_select <= SOURCE_HELD;
      end
    end
  end

  // Decode to execute register, data part
  always_ff @(posedge clk) begin
    if (execute_accepts) begin
      if (decode_advance) begin
        execute_a <= operand_a_held;
        execute_b <= operand_b_held;
        execute_c <= operand_c_held;
        execute_funct3 <= decode_instr[14:12];
        execute_alu_funct3 <= decoded_alu_funct3;
        execute_alu_alternate <= decoded_alu_alternate;
        execute_alu_subtract <= decoded_alu_subtract;
        execute_alu_unsigned <= decoded_alu_unsigned;
        execute_alu_pass_b <= decoded_alu_pass_b;
        execute_predicted <= decode_instr[31];
        execute_recovery <= recovery;
        execute_jalr_offset <= decoded_immediate[11:0];
        execute_csr_target <= decoded_csr_select[2:0];
      end
    end else begin
      if (execute_a_select[1]) begin
        execute_a <= memory_result;
      end
      if (execute_b_select[1]) begin
        execute_b <= memory_result;
      end
      if (execute_c_select[1]) begin
        execute_c <= memory_result;
      end
    end
  end

  // Operand select: the port read path into the ALU
  function automatic logic [31:0] pick(
    input logic [SOURCES-1:0] select,
    input logic [31:0]        held,
    input logic [31:0]        forward,
    input logic [31:0]        port0,
    input logic [31:0]        port1,
    input logic [31:0]        block_read,
    input logic [31:0]        completion
  );
    pick = ({32{select[0]}} & held)
         | ({32{select[1]}} & forward)
         | ({32{select[2]}} & port0)
         | ({32{select[3]}} & port1)
         | ({32{select[4]}} & block_read)
         | ({32{select[5]}} & completion);
  endfunction

  assign operand_a = pick(execute_a_select, execute_a, memory_result, p_in_data[0], p_in_data[1], br_data, done_data);
  assign operand_b = pick(execute_b_select, execute_b, memory_result, p_in_data[0], p_in_data[1], br_data, done_data);
  assign operand_c = pick(execute_c_select, execute_c, memory_result, p_in_data[0], p_in_data[1], br_data, done_data);

  core_alu u_alu (
    .a               (operand_a),
    .b               (operand_b),
    .funct3          (execute_alu_funct3),
    .alternate       (execute_alu_alternate),
    .subtract        (execute_alu_subtract),
    .unsigned_compare(execute_alu_unsigned),
    .pass_b          (execute_alu_pass_b),
    .result          (alu_result),
    .less            (alu_less),
    .equal           (alu_equal)
  );

  // Branches and jalr
  assign taken = execute_funct3[2] ? (alu_less ^ execute_funct3[0]) : (alu_equal ^ execute_funct3[0]);
  assign jalr_sum = operand_a[11:0] + execute_jalr_offset;
  assign redirect = execute_advance & (execute_is_jalr | (execute_is_branch & (taken ^ execute_predicted)));
  assign redirect_addr = execute_is_jalr ? jalr_sum[11:2] : execute_recovery;

  // Stopping instructions wait in EX until all older work is finished
  assign dynamic_fault = execute_is_fpu & (execute_fpu_rounding == 3'b111) & frm_invalid;
  assign execute_stops = execute_is_system_stop | execute_is_illegal | dynamic_fault;

  // A jump to a target with bit 1 set retires, and then the core drains and
  // stops with fault. A load or store with a bad address waits in MEM instead.
  assign jump_fault = (execute_jump_misaligned & (~execute_is_branch | taken)) | (execute_is_jalr & jalr_sum[1]);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      draining <= 1'b0;
    end else if (execute_advance & jump_fault) begin
      draining <= 1'b1;
    end
  end

  assign memory_fault = memory_valid & (memory_is_load | memory_is_store)
                      & ((memory_result[31:14] != 18'd0)
                       | ((memory_funct3[1:0] == 2'b01) & memory_result[0])
                       | ((memory_funct3[1:0] == 2'b10) & (memory_result[1:0] != 2'b00)));
  assign drained = ~writeback_valid & (fpu_inflight == 3'd0) & (&queue_idle) & ~stores_pending;
  assign halt = drained & ((draining & ~memory_valid)
                         | memory_fault
                         | (execute_live & execute_stops & ~memory_valid));
  assign halt_fault = draining | memory_fault | execute_is_illegal | dynamic_fault;

  // Port conditions
  assign pops_ready = (~execute_pops[0] | p_in_valid[0])
                    & (~execute_pops[1] | p_in_valid[1])
                    & (~execute_pops[2] | br_valid)
                    & (~execute_pops[3] | done_valid);

  assign alu_space[0] = (p_out_free[0] != 3'd0) & queue_idle[0];
  assign alu_space[1] = (p_out_free[1] != 3'd0) & queue_idle[1];
  assign alu_space[2] = ~bw_full & ~bw_reserved;
  assign alu_space[3] = ~cmd_full & ~cmd_reserved;
  assign fpu_space[0] = queue_issue_ready[0];
  assign fpu_space[1] = queue_issue_ready[1];
  assign fpu_space[2] = alu_space[2];
  assign fpu_space[3] = alu_space[3];
  assign push_space = execute_is_fpu ? fpu_space : alu_space;

  assign memory_port_load = {4{memory_valid & memory_is_load}} & memory_pushes;
  assign execute_port_writes = execute_pushes & {4{~execute_is_load}};
  assign pushes_ready = &(~execute_port_writes | (push_space & ~memory_port_load));

  // An iterative FPU operation waits for the pipelined ones, so results stay in order
  assign fpu_issue_ready = ~execute_is_fpu | (fpu_ready & (~execute_fpu_iterative | (fpu_inflight == 3'd0)));

  assign execute_ready = ~execute_stops & ~draining & pops_ready & pushes_ready & fpu_issue_ready;
  assign execute_advance = execute_live & execute_ready & memory_accepts;
  assign execute_accepts = ~execute_live | execute_advance;

  assign p_in_pop[0] = execute_advance & execute_pops[0];
  assign p_in_pop[1] = execute_advance & execute_pops[1];
  assign br_pop = execute_advance & execute_pops[2];
  assign done_pop = execute_advance & execute_pops[3];

  // FPU issue
  assign fpu_valid = execute_advance & execute_is_fpu;
  assign fpu_op = execute_fpu_operation;
  assign fpu_rm = (execute_fpu_rounding == 3'b111) ? frm : execute_fpu_rounding;
  assign fpu_a = operand_a;
  assign fpu_b = operand_b;
  assign fpu_c = operand_c;
  assign fpu_tag = {epoch, execute_rd};

  // CSR write
  always_comb begin
    unique case (execute_funct3[1:0])
      2'b01: csr_new_value = operand_c;
      2'b10: csr_new_value = execute_b | operand_c;
      default: csr_new_value = execute_b & ~operand_c;
    endcase
  end

  assign csr_write = execute_advance & execute_is_csr & execute_csr_writes;

  core_csr u_csr (
    .clk          (clk),
    .rst          (rst),
    .running      (running_q),
    .start        (start),
    .read_select  (decoded_csr_select),
    .read_data    (csr_read_data),
    .write_enable (csr_write),
    .write_select (execute_csr_target),
    .write_data   (csr_new_value[7:0]),
    .flags_valid  (fpu_result_valid),
    .flags        (fpu_out_flags),
    .rounding_mode(frm)
  );

  // Execute to memory register
  assign execute_needs_memory = execute_is_load | execute_is_store | execute_is_fence | (execute_writes_register & ~execute_is_fpu);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      memory_valid <= 1'b0;
      memory_is_load <= 1'b0;
      memory_is_store <= 1'b0;
      memory_is_fence <= 1'b0;
      memory_writes_register <= 1'b0;
      memory_pushes <= 4'd0;
      memory_funct3 <= 3'd0;
    end else if (memory_accepts) begin
      memory_valid <= execute_advance & execute_needs_memory;
      if (execute_advance) begin
        memory_is_load <= execute_is_load;
        memory_is_store <= execute_is_store;
        memory_is_fence <= execute_is_fence;
        memory_writes_register <= execute_writes_register & ~execute_is_fpu;
        memory_pushes <= execute_pushes & {4{execute_is_load}};
        memory_funct3 <= execute_funct3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (memory_accepts & execute_advance) begin
      memory_rd <= execute_rd;
      memory_result <= alu_result;
      memory_store_data <= operand_c;
    end
  end

  // Memory request, held until taken
  assign mem_valid = memory_valid & (memory_is_load | memory_is_store) & ~memory_requested & ~memory_fault;
  assign mem_store = memory_is_store;

  assign mem_addr = memory_result;

  always_comb begin
    mem_wdata = memory_store_data;
    mem_mask = 4'b1111;
    unique case (memory_funct3[1:0])
      2'b00: begin
        mem_wdata = {4{memory_store_data[7:0]}};
        mem_mask = 4'b0001 << memory_result[1:0];
      end
      2'b01: begin
        mem_wdata = {2{memory_store_data[15:0]}};
        mem_mask = memory_result[1] ? 4'b1100 : 4'b0011;
      end
      default: begin
        mem_wdata = memory_store_data;
      end
    endcase
  end

  // Load reply, extracted from its word
  always_comb begin
    logic [31:0] shifted;
    shifted = load_data >> {memory_result[1:0], 3'b000};
    unique case (memory_funct3)
      3'b000: load_extracted = {{24{shifted[7]}}, shifted[7:0]};
      3'b001: load_extracted = {{16{shifted[15]}}, shifted[15:0]};
      3'b100: load_extracted = {24'd0, shifted[7:0]};
      3'b101: load_extracted = {16'd0, shifted[15:0]};
      default: load_extracted = load_data;
    endcase
  end

  assign load_arrival = memory_valid & memory_is_load & memory_requested & ~memory_load_done & load_valid;
  assign load_word = memory_load_done ? memory_load_buffer : load_extracted;

  always_comb begin
    if (memory_is_load) begin
      memory_done = (memory_load_done | load_arrival) & (&(~memory_pushes | alu_space));
    end else if (memory_is_store) begin
      memory_done = memory_requested | (mem_valid & mem_ready);
    end else if (memory_is_fence) begin
      memory_done = ~stores_pending;
    end else begin
      memory_done = 1'b1;
    end
  end

  assign memory_advance = memory_valid & memory_done & writeback_accepts;
  assign memory_accepts = ~memory_valid | memory_advance;

  always_ff @(posedge clk) begin
    if (rst | clear | memory_advance) begin
      memory_requested <= 1'b0;
      memory_load_done <= 1'b0;
    end else begin
      if (mem_valid & mem_ready) begin
        memory_requested <= 1'b1;
      end
      if (load_arrival) begin
        memory_load_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_arrival) begin
      memory_load_buffer <= load_extracted;
    end
  end

  // Writeback, held for a cycle when an FPU result takes the write port
  assign writeback_hold = writeback_valid & fpu_register_write;
  assign writeback_accepts = ~writeback_hold;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      writeback_valid <= 1'b0;
    end else if (writeback_accepts) begin
      writeback_valid <= memory_advance & memory_writes_register;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_accepts & memory_advance) begin
      writeback_rd <= memory_rd;
      writeback_data <= memory_is_load ? load_word : memory_result;
    end
  end

  assign register_write = fpu_register_write | writeback_valid;
  assign register_write_index = fpu_register_write ? fpu_result_rd : writeback_rd;
  assign register_write_data = fpu_register_write ? fpu_out_result : writeback_data;

  // FPU results of this run only
  assign fpu_result_valid = fpu_out_valid & running_q & (fpu_out_tag[5] == epoch) & ~start & ~stop;
  assign fpu_result_rd = fpu_out_tag[4:0];
  assign fpu_register_write = fpu_result_valid & (fpu_result_rd != 5'd0) & (fpu_result_rd < 5'd28);
  assign fpu_push[0] = fpu_result_valid & (fpu_result_rd == 5'd28);
  assign fpu_push[1] = fpu_result_valid & (fpu_result_rd == 5'd29);
  assign fpu_push[2] = fpu_result_valid & (fpu_result_rd == 5'd30);
  assign fpu_push[3] = fpu_result_valid & (fpu_result_rd == 5'd31);

  // Results for x28 and x29 go out through their queues
  for (genvar p = 0; p < 2; p++) begin : g_port_queue
    core_port_queue u_queue (
      .clk         (clk),
      .rst         (rst),
      .clear       (clear),
      .free        (p_out_free[p]),
      .issue       (fpu_valid & execute_pushes[p]),
      .result_valid(fpu_push[p]),
      .result      (fpu_out_result),
      .issue_ready (queue_issue_ready[p]),
      .idle        (queue_idle[p]),
      .push        (queue_push[p]),
      .push_data   (queue_data[p])
    );
  end

  // In-flight count, x30 and x31 reservations and scoreboard
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      fpu_inflight <= 3'd0;
      bw_reserved <= 1'b0;
      cmd_reserved <= 1'b0;
    end else begin
      fpu_inflight <= fpu_inflight + {2'd0, fpu_valid} - {2'd0, fpu_result_valid};
      bw_reserved <= (bw_reserved & ~fpu_push[2]) | (fpu_valid & execute_pushes[2]);
      cmd_reserved <= (cmd_reserved & ~fpu_push[3]) | (fpu_valid & execute_pushes[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      pending <= '0;
    end else begin
      for (int r = 1; r < 28; r++) begin
        if (fpu_valid & execute_writes_register & (execute_rd == 5'(r))) begin
          pending[r] <= 1'b1;
        end else if (fpu_register_write & (fpu_result_rd == 5'(r))) begin
          pending[r] <= 1'b0;
        end
      end
    end
  end

  assign scoreboard = {4'd0, pending, 1'b0};

  // Port pushes: EX for ALU results, MEM for loads, on return or from the
  // queue for FPU results. Each port takes one source a cycle, which the
  // stall rules guarantee.
  assign alu_push = execute_pushes & {4{execute_advance & ~execute_is_load & ~execute_is_fpu}};
  assign memory_push = memory_pushes & {4{memory_advance & memory_is_load}};
  assign all_push = alu_push | memory_push | {fpu_push[3:2], queue_push};

  for (genvar p = 0; p < 2; p++) begin : g_queue_data
    assign push_data[p] = queue_push[p] ? queue_data[p]
                        : memory_port_load[p] ? load_word
                        : alu_result;
  end

  for (genvar p = 2; p < 4; p++) begin : g_push_data
    assign push_data[p] = fpu_push[p] ? fpu_out_result
                        : memory_port_load[p] ? load_word
                        : alu_result;
  end

  assign p_out_push = all_push[1:0];
  assign p_out_data[0] = push_data[0];
  assign p_out_data[1] = push_data[1];
  assign bw_push = all_push[2];
  assign bw_data = push_data[2];
  assign cmd_push = all_push[3];
  assign cmd_data = push_data[3];

endmodule
