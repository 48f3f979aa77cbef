// Bank arbiter of one data bank, at its tile's N port. Its request parser takes
// one dynamic message or register port access at a time: loads and block reads
// fill the requester's reply slot, stores and block writes go to the bank at
// once, and refills go to the side's refill engine. The reply sender empties
// the slots and the store acknowledgement counts in turn, reading the bank as
// the words leave, with refill data ahead of everything and register port
// control messages next. The bank makes one access a cycle: the write half of
// a read-modify-write first, then the parser and the reply sender in turn, then
// the stream engine. Everything but the link stages runs on a gated core clock,
// which stops while no request, port access or refill is waiting and every
// core register is at its idle value.
module bank_arbiter
  import trumpeter_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        bist_active,

  // tile's N dynamic link
  input  logic [31:0] from_tile_data,
  input  logic        from_tile_valid,
  output logic        from_tile_credit,
  output logic [31:0] to_tile_data,
  output logic        to_tile_valid,
  input  logic        to_tile_credit,

  // tile's N static link, for the stream engine
  input  logic [31:0] stream_from_tile_data,
  input  logic        stream_from_tile_valid,
  output logic        stream_from_tile_credit,
  output logic [31:0] stream_to_tile_data,
  output logic        stream_to_tile_valid,
  input  logic        stream_to_tile_credit,

  // refill engine column
  output logic        refill_valid,
  output logic [9:0]  refill_addr,
  output logic [4:0]  refill_count,
  input  logic        refill_taken,
  output logic        refill_ready,
  input  logic        refill_load,
  input  logic        refill_first,
  input  logic        refill_two,
  input  logic [63:0] refill_data,

  // register port
  input  logic        port_request,
  input  logic [1:0]  port_kind,
  input  logic        port_write,
  input  logic [9:0]  port_index,
  input  logic [31:0] port_wdata,
  output logic        port_done,
  output logic [31:0] port_rdata,

  // data bank
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata
);

  localparam logic [1:0] ACCESS_WORD = 2'd0;
  localparam logic [1:0] ACCESS_CONTROL = 2'd1;
  localparam logic [1:0] ACCESS_STREAM = 2'd2;

  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_LOAD = 2'd1;
  localparam logic [1:0] SLOT_BLOCK_READ = 2'd2;
  localparam logic [1:0] SLOT_BLOCK_DONE = 2'd3;

  localparam int SLOTS = 12;

  localparam logic [1:0] OWN_KIND = DEST_TILE;
  localparam logic [1:0] OWN_X = 2'(BANK % 4);
  localparam logic OWN_Y = 1'(BANK / 4);

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_ADDRESS,
    PARSE_STORE_DATA,
    PARSE_BLOCK_WORDS,
    PARSE_DROP,
    PARSE_PORT
  } parse_state_e;

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_DATA,
    SEND_REFILL,
    SEND_CONTROL
  } send_state_e;

  parse_state_e parse_state;
  send_state_e  send_state;

  logic clk_core;
  logic enable_core;
  logic stream_busy;

  // ------------------------------------------------------------------
  // Link stages

  logic        head_valid;
  logic [31:0] head_data;
  logic        head_pop;
  logic        tx_ready;
  logic        tx_push;
  logic [31:0] tx_word;

  link_receiver u_request_rx (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (from_tile_valid),
    .in_data   (from_tile_data),
    .in_credit (from_tile_credit),
    .head_valid(head_valid),
    .head_data (head_data),
    .pop       (head_pop)
  );

  link_tx u_reply_tx (
    .clk       (clk),
    .rst       (rst),
    .out_valid (to_tile_valid),
    .out_data  (to_tile_data),
    .out_credit(to_tile_credit),
    .ready     (tx_ready),
    .push      (tx_push),
    .data      (tx_word)
  );

  // ------------------------------------------------------------------
  // Reply slots and acknowledgement counts, one per requester

  logic [SLOTS-1:0][1:0] slot_kind;
  logic [SLOTS-1:0][8:0] slot_word;
  logic [SLOTS-1:0][2:0] slot_count;
  logic [SLOTS-1:0][2:0] acks;
  logic                  slot_fill;
  logic [1:0]            slot_fill_kind;
  logic                  ack_add;
  logic                  reply_take;
  logic                  reply_take_ack;
  logic [3:0]            reply_owner;

  // ------------------------------------------------------------------
  // Bank port

  logic        parse_bank_request;
  logic        parse_bank_write;
  logic        parse_bank_lock;
  logic [7:0]  parse_bank_row;
  logic [63:0] parse_bank_wdata;
  logic        parse_grant;
  logic        send_bank_request;
  logic [7:0]  send_bank_row;
  logic        send_grant;
  logic        stream_bank_request;
  logic        stream_bank_write;
  logic        stream_bank_lock;
  logic [7:0]  stream_bank_row;
  logic [63:0] stream_bank_wdata;
  logic        stream_grant;
  logic        merge_pending;
  logic        merge_done;
  logic        stream_locked;
  logic        parse_turn;

  // Write half of the parser's read-modify-write. The word stays at the FIFO
  // head, or on the register port's bus, until this write, so nothing of it is
  // held here.
  logic [7:0]  merge_row;
  logic        merge_odd;
  logic [3:0]  merge_mask;
  logic [31:0] merge_data;
  logic [63:0] merged_row;
  logic [31:0] merge_old;
  logic [31:0] merged_word;

  // Byte merge with fixed bit positions; a computed part-select base on the
  // left-hand side was read differently by Yosys and lost the upper bytes
  assign merge_old = merge_odd ? ram_rdata[63:32] : ram_rdata[31:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      merged_word[8 * i +: 8] = merge_mask[i] ? merge_data[8 * i +: 8] : merge_old[8 * i +: 8];
    end
  end

  assign merged_row = merge_odd ? {merged_word, ram_rdata[31:0]} : {ram_rdata[63:32], merged_word};

  // Grants: a locked write half first, the dynamic side in turn, the streams last
  always_comb begin
    parse_grant = 1'b0;
    send_grant = 1'b0;
    stream_grant = 1'b0;
    if (!bist_active && !merge_pending) begin
      if (stream_locked) begin
        stream_grant = 1'b1;
      end else if (parse_bank_request && (parse_turn || !send_bank_request)) begin
        parse_grant = 1'b1;
      end else if (send_bank_request) begin
        send_grant = 1'b1;
      end else if (stream_bank_request) begin
        stream_grant = 1'b1;
      end
    end
  end

  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = stream_bank_row;
    ram_wdata = stream_bank_wdata;
    if (merge_done) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = merge_row;
      ram_wdata = merged_row;
    end else if (parse_grant) begin
      ram_ce = 1'b1;
      ram_we = parse_bank_write;
      ram_addr = parse_bank_row;
      ram_wdata = parse_bank_wdata;
    end else if (send_grant) begin
      ram_ce = 1'b1;
      ram_addr = send_bank_row;
    end else if (stream_grant) begin
      ram_ce = 1'b1;
      ram_we = stream_bank_write;
    end
  end

  // A write half that BIST takes the bank from is not made. Its read half is
  // granted again once BIST ends, since the bank's read data do not wait.
  assign merge_done = merge_pending && !bist_active;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      merge_pending <= 1'b0;
      stream_locked <= 1'b0;
      parse_turn <= 1'b1;
    end else begin
      merge_pending <= parse_grant && parse_bank_lock;
      stream_locked <= stream_grant && stream_bank_lock;
      if (parse_grant && send_bank_request) begin
        parse_turn <= 1'b0;
      end else if (send_grant && parse_bank_request) begin
        parse_turn <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Stream engine

  logic        stream_reg_write;
  logic [31:0] stream_reg_rdata;

  stream_engine u_stream (
    .clk             (clk),
    .clk_core        (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .busy            (stream_busy),
    .from_tile_data  (stream_from_tile_data),
    .from_tile_valid (stream_from_tile_valid),
    .from_tile_credit(stream_from_tile_credit),
    .to_tile_data    (stream_to_tile_data),
    .to_tile_valid   (stream_to_tile_valid),
    .to_tile_credit  (stream_to_tile_credit),
    .reg_write       (stream_reg_write),
    .reg_select      (port_index[2:0]),
    .reg_wdata       (port_wdata),
    .reg_rdata       (stream_reg_rdata),
    .bank_request    (stream_bank_request),
    .bank_write      (stream_bank_write),
    .bank_lock       (stream_bank_lock),
    .bank_row        (stream_bank_row),
    .bank_wdata      (stream_bank_wdata),
    .bank_grant      (stream_grant),
    .bank_rdata      (ram_rdata)
  );

  // ------------------------------------------------------------------
  // Request parser

  logic [3:0]   message_op;
  logic [3:0]   message_source;
  logic [4:0]   message_left;
  logic [13:0]  message_param;
  logic [8:0]   message_word;
  logic [31:0]  block_held;
  logic         block_held_valid;
  logic [3:0]   block_left;
  logic         port_taken;
  logic         port_issued;
  logic         port_read_arriving;
  logic         port_merge_done;
  logic         port_finished;
  logic         control_pending;
  logic         control_sent;
  logic         refill_busy;
  logic         header_pop;
  logic         address_pop;
  logic         slot_free;
  logic         take_port;
  logic         block_last;

  logic [3:0]  head_op;
  logic [3:0]  head_source;
  logic [4:0]  head_len;
  assign head_op = head_data[HDR_OP_MSB:HDR_OP_LSB];
  assign head_source = head_data[HDR_SRC_MSB:HDR_SRC_LSB];
  assign head_len = head_data[HDR_LEN_MSB:HDR_LEN_LSB];

  assign slot_free = slot_kind[message_source] == SLOT_EMPTY;
  assign take_port = parse_state == PARSE_HEADER && port_request && !port_taken;
  assign block_last = block_left == 4'd1;

  // Bank requests of the parser
  always_comb begin
    parse_bank_request = 1'b0;
    parse_bank_write = 1'b0;
    parse_bank_lock = 1'b0;
    parse_bank_row = message_word[8:1];
    parse_bank_wdata = {head_data, block_held};
    case (parse_state)
      PARSE_STORE_DATA: begin
        parse_bank_request = head_valid;
        parse_bank_lock = 1'b1;
      end
      PARSE_BLOCK_WORDS: begin
        if (head_valid) begin
          if (message_word[0] && block_held_valid) begin
            parse_bank_request = 1'b1;
            parse_bank_write = 1'b1;
          end else if (message_word[0] || block_last) begin
            parse_bank_request = 1'b1;
            parse_bank_lock = 1'b1;
          end
        end
      end
      PARSE_PORT: begin
        parse_bank_row = port_index[8:1];
        if (port_kind == ACCESS_WORD && !port_issued) begin
          parse_bank_request = 1'b1;
          parse_bank_lock = port_write;
        end
      end
      default: begin
      end
    endcase
  end

  assign header_pop = parse_state == PARSE_HEADER && head_valid && !take_port;
  assign address_pop = parse_state == PARSE_ADDRESS && head_valid && (
                         ((message_op == OP_LOAD || message_op == OP_BLOCK_READ || message_op == OP_BLOCK_WRITE) && slot_free) ||
                         message_op == OP_STORE ||
                         (message_op == OP_REFILL && !refill_busy));

  always_comb begin
    head_pop = 1'b0;
    case (parse_state)
      PARSE_HEADER: head_pop = header_pop;
      PARSE_ADDRESS: head_pop = address_pop;
      PARSE_STORE_DATA: head_pop = merge_done;
      PARSE_BLOCK_WORDS: head_pop = head_valid && (merge_done || (parse_grant && !parse_bank_lock) ||
                                                   (!message_word[0] && !block_last && !block_held_valid));
      PARSE_DROP: head_pop = head_valid;
      default: head_pop = 1'b0;
    endcase
  end

  // Slot fills and acknowledgement counts from the parser
  assign slot_fill = (address_pop && (message_op == OP_LOAD || message_op == OP_BLOCK_READ)) ||
                     (parse_state == PARSE_BLOCK_WORDS && head_pop && block_last);
  assign slot_fill_kind = message_op == OP_LOAD ? SLOT_LOAD : (message_op == OP_BLOCK_READ ? SLOT_BLOCK_READ : SLOT_BLOCK_DONE);
  assign ack_add = parse_state == PARSE_STORE_DATA && merge_done;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      parse_state <= PARSE_HEADER;
      message_left <= '0;
      block_held_valid <= 1'b0;
    end else begin
      case (parse_state)
        PARSE_HEADER: begin
          if (take_port) begin
            parse_state <= PARSE_PORT;
          end else if (header_pop) begin
            message_left <= head_len;
            if (head_len == 5'd0) begin
              parse_state <= PARSE_HEADER;
            end else if ((head_op == OP_LOAD || head_op == OP_STORE || head_op == OP_BLOCK_READ ||
                          head_op == OP_BLOCK_WRITE) && head_source < 4'(SLOTS)) begin
              parse_state <= PARSE_ADDRESS;
            end else if (head_op == OP_REFILL && head_source == 4'(BANK)) begin
              parse_state <= PARSE_ADDRESS;
            end else begin
              parse_state <= PARSE_DROP;
            end
          end
        end
        PARSE_ADDRESS: begin
          if (address_pop) begin
            message_left <= message_left - 5'd1;
            if (message_op == OP_STORE) begin
              parse_state <= PARSE_STORE_DATA;
            end else if (message_op == OP_BLOCK_WRITE) begin
              parse_state <= PARSE_BLOCK_WORDS;
            end else begin
              parse_state <= (message_left == 5'd1) ? PARSE_HEADER : PARSE_DROP;
            end
          end
        end
        PARSE_STORE_DATA: begin
          if (merge_done) begin
            message_left <= message_left - 5'd1;
            parse_state <= (message_left == 5'd1) ? PARSE_HEADER : PARSE_DROP;
          end
        end
        PARSE_BLOCK_WORDS: begin
          if (head_pop) begin
            message_left <= message_left - 5'd1;
            if (!message_word[0] && !block_last) begin
              block_held_valid <= 1'b1;
            end else begin
              block_held_valid <= 1'b0;
            end
            if (block_last) begin
              parse_state <= (message_left == 5'd1) ? PARSE_HEADER : PARSE_DROP;
            end
          end
        end
        PARSE_DROP: begin
          if (head_valid) begin
            message_left <= message_left - 5'd1;
            if (message_left == 5'd1) begin
              parse_state <= PARSE_HEADER;
            end
          end
        end
        default: begin
          if (port_done) begin
            parse_state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // Message fields. The header fields and the held block word load only under
  // their own enables, which synthesis turns into gates of their own, so they
  // stay on the free clock and off the core gate's branch (both enables are
  // low while the core gate is closed).
  always_ff @(posedge clk) begin
    if (header_pop) begin
      message_op <= head_op;
      message_source <= head_source;
      message_param <= head_data[HDR_PARAM_MSB:HDR_PARAM_LSB];
    end
    if (parse_state == PARSE_BLOCK_WORDS && head_pop && !message_word[0]) begin
      block_held <= head_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (address_pop) begin
      message_word <= head_data[BANK_WORD_MSB:BANK_WORD_LSB];
      block_left <= {1'b0, message_param[2:0]} + 4'd1;
    end else if (parse_state == PARSE_BLOCK_WORDS && head_pop) begin
      message_word <= message_word + 9'd1;
      block_left <= block_left - 4'd1;
    end
  end

  // Read-modify-write fields, from the state that asked for the read
  assign merge_row = parse_bank_row;
  assign merge_odd = parse_state == PARSE_PORT ? port_index[0] : message_word[0];
  assign merge_mask = parse_state == PARSE_STORE_DATA ? message_param[3:0] : 4'hf;
  assign merge_data = parse_state == PARSE_PORT ? port_wdata : head_data;

  // Register port accesses, taken between messages
  assign stream_reg_write = take_port && port_kind == ACCESS_STREAM && port_write;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      port_taken <= 1'b0;
      port_issued <= 1'b0;
      port_finished <= 1'b0;
      port_read_arriving <= 1'b0;
      port_merge_done <= 1'b0;
      control_pending <= 1'b0;
    end else begin
      port_read_arriving <= parse_state == PARSE_PORT && parse_grant && !port_write;
      port_merge_done <= parse_state == PARSE_PORT && parse_grant && port_write;
      port_finished <= 1'b0;
      if (parse_state != PARSE_PORT) begin
        port_issued <= 1'b0;
      end else if (parse_grant) begin
        port_issued <= 1'b1;
      end else if (port_merge_done && bist_active) begin
        port_issued <= 1'b0;
      end
      if (take_port) begin
        port_taken <= 1'b1;
        if (port_kind == ACCESS_CONTROL) begin
          control_pending <= 1'b1;
        end
      end else if (!port_request) begin
        port_taken <= 1'b0;
      end
      if (parse_state == PARSE_PORT && !port_done) begin
        if (port_kind == ACCESS_STREAM || (port_merge_done && !bist_active) || (port_kind == ACCESS_CONTROL && control_sent)) begin
          port_finished <= 1'b1;
        end
      end
      if (control_sent) begin
        control_pending <= 1'b0;
      end
    end
  end

  // A read word goes out in the cycle it leaves the bank, since the macro's
  // read register can change in the next cycle
  assign port_done = port_finished || port_read_arriving;
  assign port_rdata = port_read_arriving ? (port_index[0] ? ram_rdata[63:32] : ram_rdata[31:0]) :
                      (port_kind == ACCESS_STREAM && !port_write) ? stream_reg_rdata : 32'd0;


  // ------------------------------------------------------------------
  // Refill request to the side's engine

  logic       refill_reply;
  logic       refill_header_sent;
  logic       refill_target;
  logic [3:0] refill_source;

  assign refill_busy = refill_reply;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      refill_valid <= 1'b0;
    end else if (address_pop && message_op == OP_REFILL) begin
      refill_valid <= message_param[12:8] != 5'd0;
    end else if (refill_taken) begin
      refill_valid <= 1'b0;
    end
  end

  // Loaded under its own enable, like the header fields
  always_ff @(posedge clk) begin
    if (address_pop && message_op == OP_REFILL) begin
      refill_addr <= head_data[9:0];
      refill_count <= message_param[12:8];
      refill_target <= message_param[0];
      refill_source <= message_source;
    end
  end

  // ------------------------------------------------------------------
  // Reply sender

  logic [8:0]  send_word;
  logic [3:0]  send_to_read;
  logic [4:0]  send_to_push;
  logic        send_read_two;
  logic        reply_arriving;
  logic        arriving_first;
  logic        arriving_two;
  logic        buffer_valid;
  logic [31:0] buffer_data;
  logic        buffer_empty_next;
  logic        refill_wanted;
  logic [3:0]  turn;
  logic [3:0]  chosen;
  logic        chosen_valid;
  logic [31:0] reply_header;
  logic [3:0]  reply_op;
  logic [4:0]  reply_len;
  logic [13:0] reply_param;
  logic [1:0]  dest_kind;
  logic [1:0]  dest_x;
  logic        dest_y;
  logic [8:0]  first_word;
  logic [3:0]  first_count;

  assign refill_wanted = refill_reply && !refill_header_sent;

  // Next requester with a reply or an acknowledgement, in turn: the first at
  // or after the turn, else the first of all. The choice is registered to keep
  // the priority search off the paths into the bank, and is checked again when
  // it is used, since the sender may have just served that requester.
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] pending_late;
  logic [SLOTS-1:0] candidates;
  logic [3:0]       next_chosen;

  for (genvar r = 0; r < SLOTS; r++) begin : g_pending
    assign pending[r] = slot_kind[r] != SLOT_EMPTY || acks[r] != 3'd0;
    assign pending_late[r] = pending[r] && 4'(r) >= turn;
  end

  assign candidates = pending_late != '0 ? pending_late : pending;

  always_comb begin
    next_chosen = '0;
    for (int r = SLOTS - 1; r >= 0; r--) begin
      if (candidates[r]) begin
        next_chosen = 4'(r);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      chosen <= '0;
    end else begin
      chosen <= next_chosen;
    end
  end

  assign chosen_valid = pending[chosen];

  // Reply headers: acknowledgements go ahead of a requester's slot
  always_comb begin
    reply_op = OP_STORE_ACK;
    reply_len = 5'd0;
    reply_param = '0;
    if (acks[chosen] == 3'd0) begin
      case (slot_kind[chosen])
        SLOT_LOAD: begin
          reply_op = OP_LOAD_REPLY;
          reply_len = 5'd1;
        end
        SLOT_BLOCK_READ: begin
          reply_op = OP_BLOCK_DATA;
          reply_len = 5'(slot_count[chosen]) + 5'd1;
          reply_param = 14'(slot_count[chosen]);
        end
        default: begin
          reply_op = OP_BLOCK_DONE;
          reply_param = 14'(slot_count[chosen]);
        end
      endcase
    end
  end

  always_comb begin
    if (chosen < 4'd8) begin
      dest_kind = DEST_TILE;
      dest_x = chosen[1:0];
      dest_y = chosen[2];
    end else begin
      dest_kind = chosen < 4'd10 ? DEST_WEST : DEST_EAST;
      dest_x = chosen < 4'd10 ? 2'd0 : 2'd3;
      dest_y = chosen[0];
    end
  end

  always_comb begin
    reply_header = '0;
    reply_header[HDR_SRC_MSB:HDR_SRC_LSB] = 4'(BANK);
    if (refill_wanted) begin
      reply_header[HDR_KIND_MSB:HDR_KIND_LSB] = DEST_TILE;
      reply_header[HDR_X_MSB:HDR_X_LSB] = refill_source[1:0];
      reply_header[HDR_Y] = refill_source[2];
      reply_header[HDR_OP_MSB:HDR_OP_LSB] = OP_REFILL_DATA;
      reply_header[HDR_LEN_MSB:HDR_LEN_LSB] = refill_count;
      reply_header[HDR_PARAM_MSB:HDR_PARAM_LSB] = {1'b0, refill_count, 7'd0, refill_target};
    end else if (control_pending) begin
      reply_header[HDR_KIND_MSB:HDR_KIND_LSB] = OWN_KIND;
      reply_header[HDR_X_MSB:HDR_X_LSB] = OWN_X;
      reply_header[HDR_Y] = OWN_Y;
      reply_header[HDR_SRC_MSB:HDR_SRC_LSB] = SRC_REG_PORT;
      reply_header[HDR_OP_MSB:HDR_OP_LSB] = OP_CONTROL;
      reply_header[HDR_LEN_MSB:HDR_LEN_LSB] = 5'd1;
      reply_header[HDR_PARAM_MSB:HDR_PARAM_LSB] = {10'd0, port_index[3:0]};
    end else begin
      reply_header[HDR_KIND_MSB:HDR_KIND_LSB] = dest_kind;
      reply_header[HDR_X_MSB:HDR_X_LSB] = dest_x;
      reply_header[HDR_Y] = dest_y;
      reply_header[HDR_OP_MSB:HDR_OP_LSB] = reply_op;
      reply_header[HDR_LEN_MSB:HDR_LEN_LSB] = reply_len;
      reply_header[HDR_PARAM_MSB:HDR_PARAM_LSB] = reply_param;
    end
  end

  // A reply that reads the bank asks for its first row with its header
  assign reply_take = send_state == SEND_IDLE && tx_ready && !refill_wanted && !control_pending && chosen_valid;
  assign reply_take_ack = reply_take && acks[chosen] != 3'd0;
  assign reply_owner = chosen;
  assign first_word = slot_word[chosen];
  assign first_count = slot_kind[chosen] == SLOT_LOAD ? 4'd1 : {1'b0, slot_count[chosen]} + 4'd1;

  always_comb begin
    send_bank_request = 1'b0;
    send_bank_row = send_word[8:1];
    send_read_two = !send_word[0] && send_to_read >= 4'd2;
    if (reply_take && !reply_take_ack && (slot_kind[chosen] == SLOT_LOAD || slot_kind[chosen] == SLOT_BLOCK_READ)) begin
      send_bank_request = buffer_empty_next;
      send_bank_row = first_word[8:1];
      send_read_two = !first_word[0] && first_count >= 4'd2;
    end else if (send_state == SEND_DATA && send_to_read != 4'd0) begin
      send_bank_request = buffer_empty_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      reply_arriving <= 1'b0;
    end else begin
      reply_arriving <= send_grant;
    end
  end

  always_ff @(posedge clk_core) begin
    if (send_grant) begin
      arriving_first <= send_state == SEND_IDLE ? first_word[0] : send_word[0];
      arriving_two <= send_read_two;
    end
  end

  // Refill words come through the same buffer, half a code row at a time
  pair_buffer u_reply_buffer (
    .clk       (clk_core),
    .clk_row   (clk),
    .rst       (rst),
    .load      (reply_arriving || refill_load),
    .load_row  (refill_load ? refill_data : ram_rdata),
    .load_first(refill_load ? refill_first : arriving_first),
    .load_two  (refill_load ? refill_two : arriving_two),
    .head_valid(buffer_valid),
    .head_data (buffer_data),
    .pop       ((send_state == SEND_DATA || send_state == SEND_REFILL) && tx_ready && buffer_valid),
    .empty_next(buffer_empty_next)
  );

  assign refill_ready = buffer_empty_next &&
                        (send_state == SEND_REFILL || (send_state == SEND_IDLE && tx_ready && refill_wanted));

  // Words onto the link
  always_comb begin
    tx_push = 1'b0;
    tx_word = reply_header;
    control_sent = 1'b0;
    case (send_state)
      SEND_IDLE: begin
        tx_push = tx_ready && (refill_wanted || control_pending || chosen_valid);
      end
      SEND_DATA, SEND_REFILL: begin
        tx_push = tx_ready && buffer_valid;
        tx_word = buffer_data;
      end
      default: begin
        tx_push = tx_ready;
        tx_word = port_wdata;
        control_sent = tx_ready;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      send_state <= SEND_IDLE;
      refill_reply <= 1'b0;
      refill_header_sent <= 1'b0;
      turn <= '0;
    end else begin
      if (address_pop && message_op == OP_REFILL) begin
        refill_reply <= 1'b1;
      end
      case (send_state)
        SEND_IDLE: begin
          if (tx_ready && refill_wanted) begin
            if (refill_count == 5'd0) begin
              refill_reply <= 1'b0;
            end else begin
              refill_header_sent <= 1'b1;
              send_state <= SEND_REFILL;
            end
          end else if (tx_ready && control_pending) begin
            send_state <= SEND_CONTROL;
          end else if (reply_take) begin
            turn <= (chosen == 4'(SLOTS - 1)) ? 4'd0 : chosen + 4'd1;
            if (!reply_take_ack && (slot_kind[chosen] == SLOT_LOAD || slot_kind[chosen] == SLOT_BLOCK_READ)) begin
              send_state <= SEND_DATA;
            end
          end
        end
        SEND_DATA: begin
          if (tx_push && send_to_push == 5'd1) begin
            send_state <= SEND_IDLE;
          end
        end
        SEND_REFILL: begin
          if (tx_push && send_to_push == 5'd1) begin
            refill_reply <= 1'b0;
            refill_header_sent <= 1'b0;
            send_state <= SEND_IDLE;
          end
        end
        default: begin
          if (tx_push) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  // Words still to read from the bank and to push onto the link
  always_ff @(posedge clk_core) begin
    if (send_state == SEND_IDLE && tx_ready && refill_wanted) begin
      send_to_push <= refill_count;
    end else if (reply_take && !reply_take_ack) begin
      send_to_push <= 5'(first_count);
      send_word <= first_word + (send_grant ? (send_read_two ? 9'd2 : 9'd1) : 9'd0);
      send_to_read <= first_count - (send_grant ? (send_read_two ? 4'd2 : 4'd1) : 4'd0);
    end else begin
      if (tx_push) begin
        send_to_push <= send_to_push - 5'd1;
      end
      if (send_grant) begin
        send_word <= send_word + (send_read_two ? 9'd2 : 9'd1);
        send_to_read <= send_to_read - (send_read_two ? 4'd2 : 4'd1);
      end
    end
  end

  // Slot and count updates
  for (genvar r = 0; r < SLOTS; r++) begin : g_slot
    always_ff @(posedge clk_core) begin
      if (rst) begin
        slot_kind[r] <= SLOT_EMPTY;
        acks[r] <= '0;
      end else begin
        if (slot_fill && message_source == 4'(r)) begin
          slot_kind[r] <= slot_fill_kind;
        end else if (reply_take && !reply_take_ack && reply_owner == 4'(r)) begin
          slot_kind[r] <= SLOT_EMPTY;
        end
        acks[r] <= acks[r] + 3'(ack_add && message_source == 4'(r)) - 3'(reply_take_ack && reply_owner == 4'(r));
      end
    end

    always_ff @(posedge clk_core) begin
      if (slot_fill && message_source == 4'(r)) begin
        slot_word[r] <= (parse_state == PARSE_ADDRESS) ? head_data[BANK_WORD_MSB:BANK_WORD_LSB] : 9'd0;
        slot_count[r] <= message_param[2:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Core clock gate

  // Open through reset and in test mode, for a request at the FIFO head, a
  // register port access or refill data, and while any core register is away
  // from its idle value. Registers loaded in every cycle (chosen, the port and
  // arrival flags, the stream engine's waited) are terms of their own, and
  // port_taken holds the gate open until the port drops an answered request.
  assign enable_core = rst | scan_mode | head_valid | port_request | refill_load
                     | (parse_state != PARSE_HEADER) | block_held_valid | merge_pending | stream_locked
                     | port_taken | port_issued | port_finished | port_read_arriving | port_merge_done | control_pending
                     | (send_state != SEND_IDLE) | (|pending) | (chosen != 4'd0) | reply_arriving | buffer_valid
                     | refill_valid | refill_reply | stream_busy;

  clock_gate u_gate_core (
    .clk        (clk),
    .enable     (enable_core),
    .test_enable(scan_en),
    .clk_gated  (clk_core)
  );

endmodule
