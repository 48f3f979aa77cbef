// Network interface: turns the core's loads, stores and block commands and both
// stores' refill requests into dynamic messages, and takes every message that
// reaches the tile: replies, completions, refill words and control writes.
// Messages leave whole from a single output register, refills first, then the
// request slot, then queued block commands, so loads and stores pass commands
// still queued. Every reply finds its space reserved before its request left.
// A refill request goes out in the cycle it is taken when the output is free.
module net_if
  import trumpeter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  tile_x,
  input  logic        tile_y,
  output logic        inj_valid,
  output logic [31:0] inj_data,
  input  logic        inj_ready,
  input  logic        ej_valid,
  input  logic [31:0] ej_data,
  output logic        ej_ready,
  input  logic        mem_valid,
  input  logic        mem_store,
  input  logic [31:0] mem_addr,
  input  logic [31:0] mem_wdata,
  input  logic [3:0]  mem_mask,
  output logic        mem_ready,
  output logic        load_valid,
  output logic [31:0] load_data,
  output logic        stores_pending,
  input  logic        bw_push,
  input  logic [31:0] bw_data,
  output logic        bw_full,
  input  logic        cmd_push,
  input  logic [31:0] cmd_data,
  output logic        cmd_full,
  output logic        br_valid,
  output logic [31:0] br_data,
  input  logic        br_pop,
  output logic        done_valid,
  output logic [31:0] done_data,
  input  logic        done_pop,
  input  logic        core_refill_req,
  input  logic [9:0]  core_refill_addr,
  output logic        core_refill_ack,
  input  logic        router_refill_req,
  input  logic [9:0]  router_refill_addr,
  output logic        router_refill_ack,
  output logic        ifill_start,
  output logic        rfill_start,
  output logic [9:0]  fill_base,
  output logic        ifill_valid,
  output logic        rfill_valid,
  output logic [31:0] fill_data,
  output logic        core_start,
  output logic        core_stop,
  output logic [11:0] core_start_pc,
  output logic        router_start,
  output logic        router_stop,
  output logic [9:0]  router_start_pc,
  output logic        busy
);

  localparam int BLOCK_WORDS = 8;
  localparam logic [4:0] REFILL_COUNT = 5'(STORE_DEPTH);

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_ADDRESS,
    SEND_DATA,
    SEND_BLOCK
  } send_state_e;

  typedef enum logic [2:0] {
    TAKE_HEADER,
    TAKE_LOAD,
    TAKE_BLOCK,
    TAKE_REFILL,
    TAKE_CONTROL,
    TAKE_DROP
  } take_state_e;

  logic [3:0] tile_number;

  // Block-write buffer (x30 writes)
  logic        bw_take;
  logic        bw_valid;
  logic [31:0] bw_head;
  logic [3:0]  bw_free;

  // Command queue (x31 writes)
  logic        cmd_valid;
  logic [31:0] cmd_head;
  logic        cmd_pop;
  logic [1:0]  cmd_free;

  // Block-read FIFO (x30 reads) and completions (x31 reads)
  logic        br_push;
  logic [31:0] br_push_data;
  logic [3:0]  br_free;
  logic        done_push;
  logic [31:0] done_push_data;
  logic [1:0]  done_free;

  // Request slot for one load or store
  logic        slot_valid;
  logic        slot_store;
  logic [31:0] slot_addr;
  logic [31:0] slot_data;
  logic [3:0]  slot_mask;
  logic        slot_take;
  logic        load_take;

  // Refill request
  logic        refill_pending;
  logic        refill_outstanding;
  logic        refill_target;
  logic [9:0]  refill_base;
  logic        refill_send;
  logic        refill_now;
  logic        refill_take;

  // Outstanding work
  logic        load_outstanding;
  logic        transfer_outstanding;
  logic [31:0] transfer_command;
  logic [2:0]  store_count;
  logic        store_acked;

  // Sender
  send_state_e send_state;
  logic        out_free;
  logic        command_ready;
  logic        command_send;
  logic [31:0] next_address;
  logic [31:0] next_data;
  logic        next_data_valid;
  logic [3:0]  block_left;
  logic [2:0]  bank;
  logic [31:0] header;

  // Receiver
  take_state_e take_state;
  logic [4:0]  take_left;
  logic [3:0]  take_param;
  logic        take_word;
  logic [3:0]  take_op;
  logic [4:0]  take_len;

  assign tile_number = {1'b0, tile_y, tile_x};

  // x30 write buffer, x31 queue, x30 read FIFO and x31 completions
  word_fifo #(
    .DEPTH(BLOCK_WORDS),
    .WIDTH(32)
  ) u_write_buffer (
    .clk       (clk),
    .rst       (rst),
    .push      (bw_push),
    .push_data (bw_data),
    .pop       (bw_take),
    .head_valid(bw_valid),
    .head_data (bw_head),
    .free      (bw_free)
  );

  word_fifo #(
    .DEPTH(2),
    .WIDTH(32)
  ) u_command_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (cmd_push),
    .push_data (cmd_data),
    .pop       (cmd_pop),
    .head_valid(cmd_valid),
    .head_data (cmd_head),
    .free      (cmd_free)
  );

  word_fifo #(
    .DEPTH(BLOCK_WORDS),
    .WIDTH(32)
  ) u_read_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (br_push),
    .push_data (br_push_data),
    .pop       (br_pop),
    .head_valid(br_valid),
    .head_data (br_data),
    .free      (br_free)
  );

  word_fifo #(
    .DEPTH(2),
    .WIDTH(32)
  ) u_completions (
    .clk       (clk),
    .rst       (rst),
    .push      (done_push),
    .push_data (done_push_data),
    .pop       (done_pop),
    .head_valid(done_valid),
    .head_data (done_data),
    .free      (done_free)
  );

  assign bw_full = bw_free == 4'd0;
  assign cmd_full = cmd_free == 2'd0;

  // Request slot: a load waits while a load or block transfer is out, a store
  // while four stores are unacknowledged
  assign mem_ready = !rst && !slot_valid && mem_valid &&
                     (mem_store ? store_count != 3'd4 : !(load_outstanding || transfer_outstanding));
  assign load_take = mem_ready && !mem_store;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else if (mem_ready) begin
      slot_valid <= 1'b1;
    end else if (slot_take) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_ready) begin
      slot_store <= mem_store;
      slot_addr <= mem_addr;
      slot_data <= mem_wdata;
      slot_mask <= mem_mask;
    end
  end

  // Refill requests, one at a time, the core's first on a tie
  assign core_refill_ack = !rst && !refill_pending && !refill_outstanding && core_refill_req;
  assign router_refill_ack = !rst && !refill_pending && !refill_outstanding && !core_refill_req && router_refill_req;
  assign refill_now = core_refill_ack || router_refill_ack;
  assign refill_take = refill_pending || refill_now;

  // A request that finds the output busy waits here
  always_ff @(posedge clk) begin
    if (rst) begin
      refill_pending <= 1'b0;
    end else if (refill_send) begin
      refill_pending <= 1'b0;
    end else if (refill_now) begin
      refill_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_refill_ack) begin
      refill_target <= REFILL_ISTORE;
      refill_base <= core_refill_addr;
    end else if (router_refill_ack) begin
      refill_target <= REFILL_RSTORE;
      refill_base <= router_refill_addr;
    end
  end

  // Sender: one message at a time through the output register
  assign out_free = !inj_valid || inj_ready;

  // A load taken in this cycle is outstanding from the next, so a command
  // waits rather than leave beside it
  assign command_ready = cmd_valid && !slot_valid && !load_take && !load_outstanding && !transfer_outstanding &&
                         done_free != 2'd0 &&
                         (cmd_head[31] ? {1'b0, bw_free} <= 5'(BLOCK_WORDS - 1) - 5'(cmd_head[30:28])
                                       : br_free > 4'(cmd_head[30:28]));
  assign refill_send = send_state == SEND_IDLE && out_free && refill_take;
  assign slot_take = send_state == SEND_IDLE && out_free && !refill_take && slot_valid;
  assign command_send = send_state == SEND_IDLE && out_free && !refill_take && !slot_valid && command_ready;
  assign cmd_pop = command_send;
  assign bank = command_send ? cmd_head[BANK_MSB:BANK_LSB] : slot_addr[BANK_MSB:BANK_LSB];
  assign bw_take = send_state == SEND_BLOCK && out_free;

  // Header of the message that starts this cycle
  always_comb begin
    header = '0;
    header[HDR_SRC_MSB:HDR_SRC_LSB] = tile_number;
    if (refill_take) begin
      header[HDR_KIND_MSB:HDR_KIND_LSB] = DEST_BANK;
      header[HDR_X_MSB:HDR_X_LSB] = tile_x;
      header[HDR_Y] = tile_y;
      header[HDR_OP_MSB:HDR_OP_LSB] = OP_REFILL;
      header[HDR_LEN_MSB:HDR_LEN_LSB] = 5'd1;
      header[12:8] = REFILL_COUNT;
      header[0] = refill_pending ? refill_target : (core_refill_ack ? REFILL_ISTORE : REFILL_RSTORE);
    end else begin
      header[HDR_KIND_MSB:HDR_KIND_LSB] = DEST_BANK;
      header[HDR_X_MSB:HDR_X_LSB] = bank[1:0];
      header[HDR_Y] = bank[2];
      if (slot_valid && slot_store) begin
        header[HDR_OP_MSB:HDR_OP_LSB] = OP_STORE;
        header[HDR_LEN_MSB:HDR_LEN_LSB] = 5'd2;
        header[3:0] = slot_mask;
      end else if (slot_valid) begin
        header[HDR_OP_MSB:HDR_OP_LSB] = OP_LOAD;
        header[HDR_LEN_MSB:HDR_LEN_LSB] = 5'd1;
      end else if (cmd_head[31]) begin
        header[HDR_OP_MSB:HDR_OP_LSB] = OP_BLOCK_WRITE;
        header[HDR_LEN_MSB:HDR_LEN_LSB] = 5'd2 + 5'(cmd_head[30:28]);
        header[2:0] = cmd_head[30:28];
      end else begin
        header[HDR_OP_MSB:HDR_OP_LSB] = OP_BLOCK_READ;
        header[HDR_LEN_MSB:HDR_LEN_LSB] = 5'd1;
        header[2:0] = cmd_head[30:28];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_state <= SEND_IDLE;
      inj_valid <= 1'b0;
    end else if (out_free) begin
      case (send_state)
        SEND_IDLE: begin
          inj_valid <= refill_send || slot_take || command_send;
          if (refill_send || slot_take || command_send) begin
            send_state <= SEND_ADDRESS;
          end
        end
        SEND_ADDRESS: begin
          inj_valid <= 1'b1;
          if (block_left != 4'd0) begin
            send_state <= SEND_BLOCK;
          end else if (next_data_valid) begin
            send_state <= SEND_DATA;
          end else begin
            send_state <= SEND_IDLE;
          end
        end
        SEND_DATA: begin
          inj_valid <= 1'b1;
          send_state <= SEND_IDLE;
        end
        default: begin
          inj_valid <= 1'b1;
          if (block_left == 4'd1) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      case (send_state)
        SEND_IDLE: begin
          inj_data <= header;
        end
        SEND_ADDRESS: begin
          inj_data <= next_address;
        end
        SEND_DATA: begin
          inj_data <= next_data;
        end
        default: begin
          inj_data <= bw_head;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_left <= '0;
      next_data_valid <= 1'b0;
    end else if (refill_send) begin
      next_address <= {22'd0, refill_pending ? refill_base : (core_refill_ack ? core_refill_addr : router_refill_addr)};
      next_data_valid <= 1'b0;
      block_left <= '0;
    end else if (slot_take) begin
      next_address <= slot_addr;
      next_data <= slot_data;
      next_data_valid <= slot_store;
      block_left <= '0;
    end else if (command_send) begin
      next_address <= {18'd0, cmd_head[13:2], 2'b00};
      next_data_valid <= 1'b0;
      block_left <= cmd_head[31] ? 4'(cmd_head[30:28]) + 4'd1 : 4'd0;
    end else if (bw_take) begin
      block_left <= block_left - 4'd1;
    end
  end

  // Outstanding requests
  always_ff @(posedge clk) begin
    if (rst) begin
      load_outstanding <= 1'b0;
      transfer_outstanding <= 1'b0;
      refill_outstanding <= 1'b0;
    end else begin
      if (slot_take && !slot_store) begin
        load_outstanding <= 1'b1;
      end else if (load_valid) begin
        load_outstanding <= 1'b0;
      end
      if (command_send) begin
        transfer_outstanding <= 1'b1;
      end else if (done_push) begin
        transfer_outstanding <= 1'b0;
      end
      if (refill_send) begin
        refill_outstanding <= 1'b1;
      end else if (take_state == TAKE_REFILL && take_word && take_left == 5'd1) begin
        refill_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_send) begin
      transfer_command <= cmd_head;
    end
  end

  // A store counts from acceptance to its acknowledgement
  assign store_acked = take_state == TAKE_HEADER && ej_valid && take_op == OP_STORE_ACK;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_count <= '0;
    end else if (mem_ready && mem_store && !store_acked) begin
      store_count <= store_count + 3'd1;
    end else if (store_acked && !(mem_ready && mem_store)) begin
      store_count <= store_count - 3'd1;
    end
  end

  assign stores_pending = store_count != 3'd0;

  // Receiver: every message is taken as it arrives
  assign ej_ready = !rst;
  assign take_word = ej_valid;
  assign take_op = ej_data[HDR_OP_MSB:HDR_OP_LSB];
  assign take_len = ej_data[HDR_LEN_MSB:HDR_LEN_LSB];

  always_ff @(posedge clk) begin
    if (rst) begin
      take_state <= TAKE_HEADER;
      take_left <= '0;
    end else if (take_word) begin
      if (take_state == TAKE_HEADER) begin
        take_left <= take_len;
        take_param <= ej_data[3:0];
        if (take_len == 5'd0) begin
          take_state <= TAKE_HEADER;
        end else if (take_op == OP_LOAD_REPLY) begin
          take_state <= TAKE_LOAD;
        end else if (take_op == OP_BLOCK_DATA) begin
          take_state <= TAKE_BLOCK;
        end else if (take_op == OP_REFILL_DATA) begin
          take_state <= TAKE_REFILL;
        end else if (take_op == OP_CONTROL) begin
          take_state <= TAKE_CONTROL;
        end else begin
          take_state <= TAKE_DROP;
        end
      end else begin
        take_left <= take_left - 5'd1;
        if (take_left == 5'd1) begin
          take_state <= TAKE_HEADER;
        end
      end
    end
  end

  // Replies to the core
  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= take_word && take_state == TAKE_LOAD;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word && take_state == TAKE_LOAD) begin
      load_data <= ej_data;
    end
  end

  assign br_push = take_word && take_state == TAKE_BLOCK;
  assign br_push_data = ej_data;

  // A block read completes with its last word, a block write with its done message
  assign done_push = (take_word && take_state == TAKE_BLOCK && take_left == 5'd1) ||
                     (take_word && take_state == TAKE_HEADER && take_op == OP_BLOCK_DONE);
  assign done_push_data = transfer_command;

  // Refill words into the store that asked
  always_ff @(posedge clk) begin
    if (rst) begin
      ifill_start <= 1'b0;
      rfill_start <= 1'b0;
      ifill_valid <= 1'b0;
      rfill_valid <= 1'b0;
    end else begin
      ifill_start <= take_word && take_state == TAKE_HEADER && take_op == OP_REFILL_DATA &&
                     ej_data[0] == REFILL_ISTORE;
      rfill_start <= take_word && take_state == TAKE_HEADER && take_op == OP_REFILL_DATA &&
                     ej_data[0] == REFILL_RSTORE;
      ifill_valid <= take_word && take_state == TAKE_REFILL && take_param[0] == REFILL_ISTORE;
      rfill_valid <= take_word && take_state == TAKE_REFILL && take_param[0] == REFILL_RSTORE;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      fill_data <= ej_data;
    end
  end

  assign fill_base = refill_base;

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      core_start <= 1'b0;
      core_stop <= 1'b0;
      router_start <= 1'b0;
      router_stop <= 1'b0;
      core_start_pc <= '0;
      router_start_pc <= '0;
    end else begin
      core_start <= take_word && take_state == TAKE_CONTROL && take_param == CTL_CORE_RUN && ej_data[0];
      core_stop <= take_word && take_state == TAKE_CONTROL && take_param == CTL_CORE_RUN && !ej_data[0];
      router_start <= take_word && take_state == TAKE_CONTROL && take_param == CTL_ROUTER_RUN && ej_data[0];
      router_stop <= take_word && take_state == TAKE_CONTROL && take_param == CTL_ROUTER_RUN && !ej_data[0];
      if (take_word && take_state == TAKE_CONTROL && take_param == CTL_CORE_PC) begin
        core_start_pc <= ej_data[11:0];
      end
      if (take_word && take_state == TAKE_CONTROL && take_param == CTL_ROUTER_PC) begin
        router_start_pc <= ej_data[9:0];
      end
    end
  end

  assign busy = refill_pending || refill_outstanding || slot_valid || cmd_valid || load_outstanding ||
                transfer_outstanding || stores_pending || inj_valid || send_state != SEND_IDLE ||
                take_state != TAKE_HEADER || load_valid || ifill_start || rfill_start || ifill_valid ||
                rfill_valid || core_start || core_stop || router_start || router_stop;

endmodule
