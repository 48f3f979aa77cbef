// Unit testbench of net_if: the core's side is driven by tasks, and the
// router's side by a model of the network and the banks that checks every
// request against the protocol's limits and answers it.
module net_if_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import trumpeter_pkg::*;

  // Tile 6, so every bank but its own is reached over the mesh
  localparam logic [1:0] TILE_X = 2'd2;
  localparam logic       TILE_Y = 1'b1;
  localparam logic [3:0] TILE_NUMBER = 4'd6;

  logic        clk;
  logic        rst;
  logic        inj_valid;
  logic [31:0] inj_data;
  logic        inj_ready;
  logic        ej_valid;
  logic [31:0] ej_data;
  logic        ej_ready;
  logic        mem_valid;
  logic        mem_store;
  logic [31:0] mem_addr;
  logic [31:0] mem_wdata;
  logic [3:0]  mem_mask;
  logic        mem_ready;
  logic        load_valid;
  logic [31:0] load_data;
  logic        stores_pending;
  logic        bw_push;
  logic [31:0] bw_data;
  logic        bw_full;
  logic        cmd_push;
  logic [31:0] cmd_data;
  logic        cmd_full;
  logic        br_valid;
  logic [31:0] br_data;
  logic        br_pop;
  logic        done_valid;
  logic [31:0] done_data;
  logic        done_pop;
  logic        core_refill_req;
  logic [9:0]  core_refill_addr;
  logic        core_refill_ack;
  logic        router_refill_req;
  logic [9:0]  router_refill_addr;
  logic        router_refill_ack;
  logic        ifill_start;
  logic        rfill_start;
  logic [9:0]  fill_base;
  logic        ifill_valid;
  logic        rfill_valid;
  logic [31:0] fill_data;
  logic        core_start;
  logic        core_stop;
  logic [11:0] core_start_pc;
  logic        router_start;
  logic        router_stop;
  logic [9:0]  router_start_pc;
  logic        busy;

  net_if dut (
    .clk               (clk),
    .rst               (rst),
    .tile_x            (TILE_X),
    .tile_y            (TILE_Y),
    .inj_valid         (inj_valid),
    .inj_data          (inj_data),
    .inj_ready         (inj_ready),
    .ej_valid          (ej_valid),
    .ej_data           (ej_data),
    .ej_ready          (ej_ready),
    .mem_valid         (mem_valid),
    .mem_store         (mem_store),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_mask          (mem_mask),
    .mem_ready         (mem_ready),
    .load_valid        (load_valid),
    .load_data         (load_data),
    .stores_pending    (stores_pending),
    .bw_push           (bw_push),
    .bw_data           (bw_data),
    .bw_full           (bw_full),
    .cmd_push          (cmd_push),
    .cmd_data          (cmd_data),
    .cmd_full          (cmd_full),
    .br_valid          (br_valid),
    .br_data           (br_data),
    .br_pop            (br_pop),
    .done_valid        (done_valid),
    .done_data         (done_data),
    .done_pop          (done_pop),
    .core_refill_req   (core_refill_req),
    .core_refill_addr  (core_refill_addr),
    .core_refill_ack   (core_refill_ack),
    .router_refill_req (router_refill_req),
    .router_refill_addr(router_refill_addr),
    .router_refill_ack (router_refill_ack),
    .ifill_start       (ifill_start),
    .rfill_start       (rfill_start),
    .fill_base         (fill_base),
    .ifill_valid       (ifill_valid),
    .rfill_valid       (rfill_valid),
    .fill_data         (fill_data),
    .core_start        (core_start),
    .core_stop         (core_stop),
    .core_start_pc     (core_start_pc),
    .router_start      (router_start),
    .router_stop       (router_stop),
    .router_start_pc   (router_start_pc),
    .busy              (busy)
  );

  // Clock and bookkeeping
  real period_ns = 1.25;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  task automatic section(input string name);
    $display("- %s", name);
  endtask

  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // Messages
  function automatic logic [31:0] header(input logic [1:0] kind, input logic [1:0] x, input logic y,
                                         input logic [3:0] source, input logic [3:0] op,
                                         input logic [4:0] length, input logic [13:0] parameter_bits);
    header = {kind, x, y, source, op, length, parameter_bits};
  endfunction

  function automatic logic [31:0] reply_header(input logic [3:0] op, input logic [4:0] length,
                                               input logic [13:0] parameter_bits);
    reply_header = header(DEST_TILE, TILE_X, TILE_Y, 4'd0, op, length, parameter_bits);
  endfunction

  function automatic logic [31:0] command(input bit write, input int count, input logic [13:0] address);
    command = {write, 3'(count - 1), 14'd0, address[13:2], 2'b00};
  endfunction

  function automatic logic [31:0] code_word(input logic [9:0] address);
    code_word = 32'hC0DE0000 | 32'(address);
  endfunction

  // Bank model: 8 banks of 512 words, byte-masked stores
  logic [31:0] memory [4096];

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] mask);
    for (int b = 0; b < 4; b++) begin
      if (mask[b]) old[8*b +: 8] = data[8*b +: 8];
    end
    merge = old;
  endfunction

  // Network model. Requests are taken from the injection port at a random
  // rate, checked, applied to the banks and answered on the ejection port.
  typedef enum logic [2:0] {
    HOLD_NONE,
    HOLD_TRANSFER,
    HOLD_ACK,
    HOLD_REFILL
  } hold_e;

  typedef struct {
    logic [31:0] words [$];
    hold_e       hold;
    logic [3:0]  op;
    logic [13:0] address;
    int          count;
    int          order;
  } reply_t;

  reply_t      replies [$];
  reply_t      sending;
  bit          sending_active = 1'b0;
  int          send_index;
  int          reply_order = 0;

  int          inj_ready_percent = 100;
  int          ej_percent = 100;
  bit          hold_transfers = 1'b0;
  bit          hold_acks = 1'b0;
  bit          hold_refills = 1'b0;
  int          transfer_releases = 0;
  bit          random_reply_order = 1'b1;

  logic [31:0] request [$];
  int          request_left = 0;
  bit          in_request = 1'b0;

  // What the network sees outstanding for this tile
  int          transfers_out = 0;
  int          stores_out = 0;
  int          refills_out = 0;
  int          requests_seen = 0;
  int          loads_seen = 0;
  int          stores_seen = 0;
  int          block_reads_seen = 0;
  int          block_writes_seen = 0;
  int          refills_seen = 0;
  logic [3:0]  last_request_op;
  logic [31:0] last_request_header;
  int          max_transfers_out = 0;
  int          max_stores_out = 0;

  logic        ready_roll;
  logic        ej_roll;

  always @(posedge clk) begin
    ready_roll <= $urandom_range(99) < inj_ready_percent;
    ej_roll <= $urandom_range(99) < ej_percent;
  end

  assign inj_ready = !rst && ready_roll;

  task automatic queue_reply(input logic [31:0] words [$], input hold_e hold, input logic [3:0] op,
                             input logic [13:0] address, input int count);
    reply_t r;
    r.words = words;
    r.hold = hold;
    r.op = op;
    r.address = address;
    r.count = count;
    r.order = reply_order++;
    replies.push_back(r);
  endtask

  // A control or other unsolicited message for the tile
  task automatic queue_message(input logic [31:0] words [$]);
    queue_reply(words, HOLD_NONE, words[0][HDR_OP_MSB:HDR_OP_LSB], '0, 0);
  endtask

  function automatic logic [1:0] bank_x(input logic [2:0] bank);
    bank_x = bank[1:0];
  endfunction

  task automatic take_request();
    logic [31:0] head;
    logic [3:0]  op;
    logic [2:0]  bank;
    logic [31:0] address;
    logic [31:0] words [$];
    int          count;
    head = request[0];
    op = head[HDR_OP_MSB:HDR_OP_LSB];
    address = request.size() > 1 ? request[1] : 32'd0;
    bank = address[BANK_MSB:BANK_LSB];
    requests_seen++;
    last_request_op = op;
    last_request_header = head;
    check(head[HDR_SRC_MSB:HDR_SRC_LSB] == TILE_NUMBER, "request carries the tile's number");
    check(head[HDR_KIND_MSB:HDR_KIND_LSB] == DEST_BANK, "request goes to a bank");
    if (op != OP_REFILL) begin
      check(head[HDR_X_MSB:HDR_X_LSB] == bank_x(bank) && head[HDR_Y] == bank[2],
            $sformatf("request to bank %0d carries its column and row (header %h)", bank, head));
      check(address[31:14] == '0, "address bits above 13 are zero");
    end
    case (op)
      OP_LOAD: begin
        loads_seen++;
        check(head[HDR_LEN_MSB:HDR_LEN_LSB] == 5'd1 && request.size() == 2, "load is a header and an address");
        check(transfers_out == 0, "a load leaves while a load or block transfer is outstanding");
        transfers_out++;
        words = {reply_header(OP_LOAD_REPLY, 5'd1, 14'd0), 32'd0};
        queue_reply(words, HOLD_TRANSFER, OP_LOAD_REPLY, address[13:0], 1);
      end
      OP_STORE: begin
        stores_seen++;
        check(head[HDR_LEN_MSB:HDR_LEN_LSB] == 5'd2 && request.size() == 3, "store is a header, an address and a word");
        check(stores_out < 4, "a fifth store leaves before an acknowledgement");
        stores_out++;
        memory[address[13:2]] = merge(memory[address[13:2]], request[2], head[3:0]);
        words = {reply_header(OP_STORE_ACK, 5'd0, 14'd0)};
        queue_reply(words, HOLD_ACK, OP_STORE_ACK, address[13:0], 0);
      end
      OP_BLOCK_READ: begin
        block_reads_seen++;
        count = int'(head[2:0]) + 1;
        check(head[HDR_LEN_MSB:HDR_LEN_LSB] == 5'd1 && request.size() == 2, "block read is a header and an address");
        check(transfers_out == 0, "a block read leaves while a load or block transfer is outstanding");
        transfers_out++;
        words = {reply_header(OP_BLOCK_DATA, 5'(count), 14'(count - 1))};
        queue_reply(words, HOLD_TRANSFER, OP_BLOCK_DATA, address[13:0], count);
      end
      OP_BLOCK_WRITE: begin
        block_writes_seen++;
        count = int'(head[2:0]) + 1;
        check(head[HDR_LEN_MSB:HDR_LEN_LSB] == 5'(count + 1) && request.size() == count + 2,
              "block write is a header, an address and its words");
        check(transfers_out == 0, "a block write leaves while a load or block transfer is outstanding");
        transfers_out++;
        for (int i = 0; i < count; i++) begin
          memory[address[13:2] + 12'(i)] = request[2 + i];
        end
        words = {reply_header(OP_BLOCK_DONE, 5'd0, 14'(count - 1))};
        queue_reply(words, HOLD_TRANSFER, OP_BLOCK_DONE, address[13:0], count);
      end
      OP_REFILL: begin
        refills_seen++;
        check(head[HDR_X_MSB:HDR_X_LSB] == TILE_X && head[HDR_Y] == TILE_Y, "refill goes to the tile's own bank");
        check(head[HDR_LEN_MSB:HDR_LEN_LSB] == 5'd1 && request.size() == 2, "refill is a header and an address");
        check(head[12:8] == 5'(STORE_DEPTH), "refill asks for STORE_DEPTH words");
        check(refills_out == 0, "a second refill leaves while one is outstanding");
        check(address[31:10] == '0 && address[9:0] % STORE_DEPTH == 0, "refill address is an aligned block base");
        refills_out++;
        words = {reply_header(OP_REFILL_DATA, 5'(STORE_DEPTH), head[13:0])};
        for (int i = 0; i < STORE_DEPTH; i++) begin
          words.push_back(code_word(address[9:0] + 10'(i)));
        end
        queue_reply(words, HOLD_REFILL, OP_REFILL_DATA, address[13:0], STORE_DEPTH);
      end
      default: begin
        check(1'b0, $sformatf("unknown request %h", head));
      end
    endcase
    if (transfers_out > max_transfers_out) max_transfers_out = transfers_out;
    if (stores_out > max_stores_out) max_stores_out = stores_out;
  endtask

  // Injection side, with the check that a message never pauses once started
  always @(posedge clk) begin
    if (rst) begin
      request.delete();
      in_request <= 1'b0;
    end else begin
      if (in_request && !inj_valid) begin
        check(1'b0, "a message paused between its words");
      end
      if (inj_valid && inj_ready) begin
        if (!in_request) begin
          request.delete();
          request.push_back(inj_data);
          request_left = int'(inj_data[HDR_LEN_MSB:HDR_LEN_LSB]);
          in_request <= request_left != 0;
          if (request_left == 0) take_request();
        end else begin
          request.push_back(inj_data);
          request_left--;
          if (request_left == 0) begin
            in_request <= 1'b0;
            take_request();
          end
        end
      end
    end
  end

  // Ejection side: one reply at a time, words at a random rate, and the
  // reply's bank words read as it leaves
  function automatic bit held(input reply_t r);
    held = (r.hold == HOLD_TRANSFER && hold_transfers && transfer_releases == 0) ||
           (r.hold == HOLD_ACK && hold_acks) || (r.hold == HOLD_REFILL && hold_refills);
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      ej_valid <= 1'b0;
      sending_active = 1'b0;
    end else begin
      if (ej_valid) begin
        check(ej_ready, "the ejection port refused a word");
        if (send_index == sending.words.size()) begin
          sending_active = 1'b0;
          case (sending.op)
            OP_LOAD_REPLY, OP_BLOCK_DATA, OP_BLOCK_DONE: transfers_out--;
            OP_STORE_ACK: stores_out--;
            OP_REFILL_DATA: refills_out--;
            default: ;
          endcase
        end
      end
      if (!sending_active && replies.size() != 0) begin
        automatic int pick;
        automatic int ready [$];
        for (int i = 0; i < replies.size(); i++) begin
          if (!held(replies[i])) ready.push_back(i);
        end
        if (ready.size() != 0) begin
          pick = random_reply_order ? ready[$urandom_range(ready.size() - 1)] : ready[0];
          sending = replies[pick];
          replies.delete(pick);
          if (sending.hold == HOLD_TRANSFER && hold_transfers) transfer_releases--;
          if (sending.op == OP_LOAD_REPLY) begin
            sending.words[1] = memory[sending.address[13:2]];
          end else if (sending.op == OP_BLOCK_DATA) begin
            for (int i = 0; i < sending.count; i++) begin
              sending.words.push_back(memory[sending.address[13:2] + 12'(i)]);
            end
          end
          sending_active = 1'b1;
          send_index = 0;
        end
      end
      if (sending_active && ej_roll) begin
        ej_valid <= 1'b1;
        ej_data <= sending.words[send_index];
        send_index++;
      end else begin
        ej_valid <= 1'b0;
      end
    end
  end

  // Store fills and control pulses seen
  logic [31:0] ifill_words [$];
  logic [31:0] rfill_words [$];
  int          ifill_starts = 0;
  int          rfill_starts = 0;
  logic [9:0]  ifill_base;
  logic [9:0]  rfill_base;
  int          core_starts = 0;
  int          core_stops = 0;
  int          router_starts = 0;
  int          router_stops = 0;
  logic [11:0] core_pc_at_start;
  logic [9:0]  router_pc_at_start;

  always @(posedge clk) begin
    if (!rst) begin
      if (ifill_start) begin
        ifill_starts++;
        ifill_base = fill_base;
        ifill_words.delete();
      end
      if (rfill_start) begin
        rfill_starts++;
        rfill_base = fill_base;
        rfill_words.delete();
      end
      if (ifill_valid) ifill_words.push_back(fill_data);
      if (rfill_valid) rfill_words.push_back(fill_data);
      check(!(ifill_valid && rfill_valid), "both stores filled in one cycle");
      if (core_start) begin
        core_starts++;
        core_pc_at_start = core_start_pc;
      end
      if (core_stop) core_stops++;
      if (router_start) begin
        router_starts++;
        router_pc_at_start = router_start_pc;
      end
      if (router_stop) router_stops++;
    end
  end

  // Core side
  logic [31:0] last_load;
  int          loads_done = 0;

  initial begin
    mem_valid = 1'b0;
    mem_store = 1'b0;
    mem_addr = '0;
    mem_wdata = '0;
    mem_mask = '0;
    bw_push = 1'b0;
    bw_data = '0;
    cmd_push = 1'b0;
    cmd_data = '0;
    br_pop = 1'b0;
    done_pop = 1'b0;
    core_refill_req = 1'b0;
    core_refill_addr = '0;
    router_refill_req = 1'b0;
    router_refill_addr = '0;
  end

  // A request is held with its fields until mem_ready, as the core holds it
  task automatic core_request(input bit store, input logic [31:0] address, input logic [31:0] data,
                              input logic [3:0] mask);
    mem_valid = 1'b1;
    mem_store = store;
    mem_addr = address;
    mem_wdata = data;
    mem_mask = mask;
    @(negedge clk);
    while (!mem_ready) @(negedge clk);
    @(posedge clk);
    #0.1;
    mem_valid = 1'b0;
    mem_addr = 32'hDEAD_BEEF;
  endtask

  task automatic core_store(input logic [31:0] address, input logic [31:0] data, input logic [3:0] mask = 4'hF);
    core_request(1'b1, address, data, mask);
  endtask

  task automatic core_load(input logic [31:0] address);
    core_request(1'b0, address, '0, '0);
    while (!load_valid) begin
      @(posedge clk);
      #0.1;
    end
    last_load = load_data;
    loads_done++;
    tick();
  endtask

  task automatic load_expect(input logic [31:0] address, input logic [31:0] expected, input string what);
    core_load(address);
    check(last_load == expected, $sformatf("%s: loaded %h, expected %h", what, last_load, expected));
  endtask

  task automatic push_word(input logic [31:0] data);
    while (bw_full) tick();
    bw_push = 1'b1;
    bw_data = data;
    tick();
    bw_push = 1'b0;
  endtask

  task automatic push_command(input logic [31:0] word);
    while (cmd_full) tick();
    cmd_push = 1'b1;
    cmd_data = word;
    tick();
    cmd_push = 1'b0;
  endtask

  task automatic pop_word(input logic [31:0] expected, input string what);
    while (!br_valid) tick();
    check(br_data == expected, $sformatf("%s: x30 gave %h, expected %h", what, br_data, expected));
    br_pop = 1'b1;
    tick();
    br_pop = 1'b0;
  endtask

  task automatic pop_done(input logic [31:0] expected, input string what);
    while (!done_valid) tick();
    check(done_data == expected, $sformatf("%s: x31 gave %h, expected %h", what, done_data, expected));
    done_pop = 1'b1;
    tick();
    done_pop = 1'b0;
  endtask

  // A refill request is held until the cycle of its acknowledgement
  task automatic refill_request(input bit router, input logic [9:0] base);
    if (router) begin
      router_refill_addr = base;
      router_refill_req = 1'b1;
      @(negedge clk);
      while (!router_refill_ack) @(negedge clk);
      @(posedge clk);
      #0.1;
      router_refill_req = 1'b0;
    end else begin
      core_refill_addr = base;
      core_refill_req = 1'b1;
      @(negedge clk);
      while (!core_refill_ack) @(negedge clk);
      @(posedge clk);
      #0.1;
      core_refill_req = 1'b0;
    end
  endtask

  // Waits until the network and net_if are idle
  task automatic settle(input int limit = 2000);
    int waited = 0;
    while ((busy || replies.size() != 0 || sending_active || in_request) && waited < limit) begin
      tick();
      waited++;
    end
    check(waited < limit, "net_if settles");
    tick(2);
  endtask

  function automatic logic [31:0] address_of(input int bank, input int word);
    address_of = 32'((bank << 11) | (word << 2));
  endfunction

  // Reset with the check that nothing is left and an access in the first
  // cycle after reset works
  task automatic reset_and_check(input string what);
    rst = 1'b1;
    mem_valid = 1'b0;
    bw_push = 1'b0;
    cmd_push = 1'b0;
    br_pop = 1'b0;
    done_pop = 1'b0;
    core_refill_req = 1'b0;
    router_refill_req = 1'b0;
    tick(4);
    replies.delete();
    transfers_out = 0;
    stores_out = 0;
    refills_out = 0;
    check(!mem_ready && !inj_valid && !busy && !stores_pending && !load_valid,
          $sformatf("%s: idle in reset", what));
    check(!br_valid && !done_valid && !bw_full && !cmd_full, $sformatf("%s: queues empty in reset", what));
    check(!core_start && !core_stop && !router_start && !router_stop && !ifill_valid && !rfill_valid,
          $sformatf("%s: no pulse in reset", what));
    mem_valid = 1'b1;
    mem_store = 1'b1;
    mem_addr = address_of(3, 40);
    mem_wdata = 32'h0BAD_F00D;
    mem_mask = 4'hF;
    @(negedge clk);
    check(!mem_ready, $sformatf("%s: no request taken in reset", what));
    @(posedge clk);
    #0.1;
    rst = 1'b0;
    @(negedge clk);
    check(mem_ready, $sformatf("%s: a store is taken in the first cycle after reset", what));
    @(posedge clk);
    #0.1;
    mem_valid = 1'b0;
    settle();
    check(memory[address_of(3, 40) >> 2] == 32'h0BAD_F00D, $sformatf("%s: the first store after reset lands", what));
  endtask

  // Tests
  initial begin
    int stalled;
    int requests_before;
    logic [31:0] words [$];
    logic [31:0] expected;

    for (int i = 0; i < 4096; i++) memory[i] = 32'h5A00_0000 | 32'(i);
    rst = 1'b1;
    tick(8);

    section("reset, and a store in the first cycle after it");
    reset_and_check("power-on reset");

    section("loads and stores to every bank, with byte masks");
    for (int bank = 0; bank < 8; bank++) begin
      core_store(address_of(bank, bank + 1), 32'h1111_0000 + 32'(bank));
      load_expect(address_of(bank, bank + 1), 32'h1111_0000 + 32'(bank), "word store then load");
      core_store(address_of(bank, bank + 1) + 2, 32'hABCD_ABCD, 4'b1100);
      load_expect(address_of(bank, bank + 1), 32'hABCD_0000 + 32'(bank), "halfword store then load");
    end
    settle();
    check(stores_seen == 17 && loads_seen == 16, "every access became one message");

    section("stores_pending from the cycle after a store is taken to its acknowledgement");
    hold_acks = 1'b1;
    core_store(address_of(1, 3), 32'h3);
    check(stores_pending, "stores_pending in the cycle after the store was taken");
    tick(20);
    check(stores_pending, "stores_pending held while the acknowledgement is out");
    hold_acks = 1'b0;
    while (stores_pending) tick();
    check(stores_out == 0, "stores_pending falls only after the acknowledgement");
    settle();

    section("at most four stores outstanding");
    hold_acks = 1'b1;
    for (int i = 0; i < 4; i++) core_store(address_of(2, 10 + i), 32'(i));
    mem_valid = 1'b1;
    mem_store = 1'b1;
    mem_addr = address_of(2, 14);
    mem_wdata = 32'h4;
    mem_mask = 4'hF;
    stalled = 0;
    repeat (30) begin
      @(negedge clk);
      if (!mem_ready) stalled++;
    end
    check(stalled == 30, "the fifth store waits for an acknowledgement");
    hold_acks = 1'b0;
    while (!mem_ready) @(negedge clk);
    @(posedge clk);
    #0.1;
    mem_valid = 1'b0;
    settle();
    check(max_stores_out == 4, "four stores were outstanding at most");

    // After a stop the core can present a new load while the reply to the
    // old one is still out; net_if holds it back until that reply is in.
    section("one load at a time, also across a withdrawn load");
    hold_transfers = 1'b1;
    core_request(1'b0, address_of(4, 1), '0, '0);
    mem_valid = 1'b1;
    mem_store = 1'b0;
    mem_addr = address_of(5, 2);
    stalled = 0;
    repeat (20) begin
      @(negedge clk);
      if (!mem_ready) stalled++;
    end
    check(stalled == 20 && transfers_out == 1, "the second load waits for the first reply");
    hold_transfers = 1'b0;
    while (!mem_ready) @(negedge clk);
    @(posedge clk);
    #0.1;
    mem_valid = 1'b0;
    while (!load_valid) tick();
    check(load_data == memory[address_of(5, 2) >> 2], "the reply after the second load is taken is its word");
    settle();
    check(max_transfers_out == 1, "one load outstanding at most");

    section("block write and its completion");
    for (int i = 0; i < 8; i++) push_word(32'hB000_0000 + 32'(i));
    check(bw_full, "x30 write buffer full at eight words");
    push_command(command(1'b1, 8, 14'(address_of(3, 16))));
    pop_done(command(1'b1, 8, 14'(address_of(3, 16))), "block write completion");
    for (int i = 0; i < 8; i++) begin
      check(memory[(address_of(3, 16) >> 2) + i] == 32'hB000_0000 + 32'(i), "block write word in the bank");
    end
    settle();

    section("block read into x30 in address order");
    push_command(command(1'b0, 8, 14'(address_of(3, 16))));
    for (int i = 0; i < 8; i++) pop_word(32'hB000_0000 + 32'(i), "block read word");
    pop_done(command(1'b0, 8, 14'(address_of(3, 16))), "block read completion");
    push_command(command(1'b0, 3, 14'(address_of(7, 5))));
    for (int i = 0; i < 3; i++) pop_word(memory[(address_of(7, 5) >> 2) + i], "odd block read word");
    pop_done(command(1'b0, 3, 14'(address_of(7, 5))), "odd block read completion");
    settle();

    // R16, first case: a block write command waits in net_if for its words
    // while the program waits on another tile, and nothing enters the mesh.
    section("a block write waits whole for its words (R16, model messages fault 1)");
    requests_before = requests_seen;
    push_command(command(1'b1, 2, 14'(address_of(0, 8))));
    push_word(32'hD0D0_0001);
    tick(20);
    check(requests_seen == requests_before && !inj_valid, "no part of the block write left before its words");
    refill_request(1'b0, 10'd64);
    load_expect(address_of(0, 9), memory[address_of(0, 9) >> 2], "a load passes the waiting block write");
    while (refills_out != 0 || ifill_words.size() != STORE_DEPTH) tick();
    push_word(32'hD0D0_0002);
    pop_done(command(1'b1, 2, 14'(address_of(0, 8))), "the block write completes once its words are in");
    check(memory[address_of(0, 8) >> 2] == 32'hD0D0_0001 && memory[(address_of(0, 8) >> 2) + 1] == 32'hD0D0_0002,
          "block write words");
    settle();

    // R16, second case: two block reads issued before any pop
    section("two block reads queued before the first is popped (R16, fault 9)");
    push_command(command(1'b0, 8, 14'(address_of(6, 0))));
    push_command(command(1'b0, 8, 14'(address_of(6, 8))));
    tick(40);
    check(block_reads_seen > 0 && transfers_out == 0 && cmd_full == 1'b0,
          "the second read waits in the queue, issuing never waited");
    for (int i = 0; i < 16; i++) pop_word(memory[(address_of(6, 0) >> 2) + i], "queued block read word");
    pop_done(command(1'b0, 8, 14'(address_of(6, 0))), "first completion");
    pop_done(command(1'b0, 8, 14'(address_of(6, 8))), "second completion");
    settle();

    // R4: block writes issued back to back, completions popped only later
    section("four block writes before any completion is popped (R4, fault 3)");
    requests_before = block_writes_seen;
    for (int i = 0; i < 4; i++) begin
      push_word(32'hE000_0000 + 32'(i));
      push_command(command(1'b1, 1, 14'(address_of(2, 20 + i))));
    end
    tick(60);
    check(transfers_out == 0 && done_valid && block_writes_seen - requests_before == 2,
          "two completions wait to be popped, and no third block write left");
    check(cmd_full, "two block writes wait in the queue");
    load_expect(address_of(2, 30), memory[address_of(2, 30) >> 2], "a load passes two queued block writes");
    for (int i = 0; i < 4; i++) pop_done(command(1'b1, 1, 14'(address_of(2, 20 + i))), "completion order");
    settle();
    check(memory[(address_of(2, 23) >> 2)] == 32'hE000_0003, "last block write landed");

    // A block command must not leave in the cycle a waiting load is taken:
    // both would then be outstanding.
    section("a load and a queued block command never both leave (model messages fault 4)");
    hold_transfers = 1'b1;
    push_command(command(1'b0, 1, 14'(address_of(5, 7))));
    tick(10);
    push_word(32'hF000_0001);
    push_command(command(1'b1, 1, 14'(address_of(5, 9))));
    fork
      core_load(address_of(5, 11));
      begin
        tick(20);
        transfer_releases = 1;
        tick(30);
        check(transfers_out == 1, "after the block read, one of the load and the block write is out");
        hold_transfers = 1'b0;
      end
    join
    pop_word(memory[address_of(5, 7) >> 2], "block read word");
    pop_done(command(1'b0, 1, 14'(address_of(5, 7))), "block read completion");
    pop_done(command(1'b1, 1, 14'(address_of(5, 9))), "block write completion");
    settle();
    check(max_transfers_out == 1, "never two transfers outstanding");

    // A store taken before a block command leaves ahead of it, so the block
    // read sees the store.
    section("a block read issued after a store sees it (model messages fault 8)");
    hold_acks = 1'b1;
    core_store(address_of(4, 40), 32'h4444_0040);
    push_command(command(1'b0, 1, 14'(address_of(4, 40))));
    pop_word(32'h4444_0040, "block read after store");
    pop_done(command(1'b0, 1, 14'(address_of(4, 40))), "completion");
    hold_acks = 1'b0;
    settle();

    // Program rule: a store to a block whose read is still queued passes the
    // read, so the read returns the new word. Programs must not do this.
    section("a store passes a queued block read (model messages fault 6, the program rule)");
    hold_transfers = 1'b1;
    push_command(command(1'b0, 1, 14'(address_of(1, 50))));
    push_command(command(1'b0, 1, 14'(address_of(1, 51))));
    core_store(address_of(1, 51), 32'h5151_5151);
    hold_transfers = 1'b0;
    pop_word(memory[address_of(1, 50) >> 2], "first read");
    pop_word(32'h5151_5151, "the queued read returns the store that passed it");
    pop_done(command(1'b0, 1, 14'(address_of(1, 50))), "completion");
    pop_done(command(1'b0, 1, 14'(address_of(1, 51))), "completion");
    settle();

    // Program rule: a load of a word whose block write is still queued passes
    // it and returns the old word. Programs pop the completion first.
    section("a load passes a queued block write (model messages fault 7, the program rule)");
    hold_transfers = 1'b1;
    push_command(command(1'b0, 1, 14'(address_of(1, 60))));
    push_word(32'h6161_6161);
    push_command(command(1'b1, 1, 14'(address_of(1, 61))));
    expected = memory[address_of(1, 61) >> 2];
    fork
      core_load(address_of(1, 61));
      begin
        tick(20);
        hold_transfers = 1'b0;
      end
    join
    check(last_load == expected, "the load returned the word before the queued block write");
    pop_word(memory[address_of(1, 60) >> 2], "block read word");
    pop_done(command(1'b0, 1, 14'(address_of(1, 60))), "completion");
    pop_done(command(1'b1, 1, 14'(address_of(1, 61))), "completion");
    load_expect(address_of(1, 61), 32'h6161_6161, "after its completion the block write is seen");
    settle();

    // R17: the acknowledgement is what fence waits for
    section("store, fence, token, load (R17, fault 2)");
    hold_acks = 1'b1;
    core_store(address_of(7, 70), 32'h7070_7070);
    tick(10);
    check(stores_pending, "fence would wait: the store is unacknowledged");
    hold_acks = 1'b0;
    while (stores_pending) tick();
    check(memory[address_of(7, 70) >> 2] == 32'h7070_7070, "the store is in the bank when stores_pending falls");
    settle();

    section("refills: one at a time, the istore first, words in order");
    hold_refills = 1'b1;
    core_refill_addr = 10'd32;
    router_refill_addr = 10'd480;
    core_refill_req = 1'b1;
    router_refill_req = 1'b1;
    @(negedge clk);
    check(core_refill_ack && !router_refill_ack, "the core's request is taken first on a tie");
    @(posedge clk);
    #0.1;
    core_refill_req = 1'b0;
    tick(20);
    check(refills_seen > 0 && refills_out == 1, "one refill out, the router's waits");
    check(router_refill_req, "the router still asks");
    fork
      load_expect(address_of(6, 3), memory[address_of(6, 3) >> 2], "a load during a refill");
    join
    hold_refills = 1'b0;
    @(negedge clk);
    while (!router_refill_ack) @(negedge clk);
    @(posedge clk);
    #0.1;
    router_refill_req = 1'b0;
    settle();
    check(ifill_starts == 2 && ifill_base == 10'd32 && ifill_words.size() == STORE_DEPTH,
          "istore filled from its base");
    check(rfill_starts == 1 && rfill_base == 10'd480 && rfill_words.size() == STORE_DEPTH,
          "rstore filled from its base");
    for (int i = 0; i < STORE_DEPTH; i++) begin
      check(ifill_words[i] == code_word(10'd32 + 10'(i)), "istore word in order");
      check(rfill_words[i] == code_word(10'd480 + 10'(i)), "rstore word in order");
    end

    section("control messages");
    random_reply_order = 1'b0;
    words = {reply_header(OP_CONTROL, 5'd1, 14'(CTL_CORE_PC)), 32'h0000_0ABC};
    queue_message(words);
    words = {reply_header(OP_CONTROL, 5'd1, 14'(CTL_ROUTER_PC)), 32'h0000_0123};
    queue_message(words);
    settle();
    words = {reply_header(OP_CONTROL, 5'd1, 14'(CTL_CORE_RUN)), 32'h1};
    queue_message(words);
    words = {reply_header(OP_CONTROL, 5'd1, 14'(CTL_ROUTER_RUN)), 32'h1};
    queue_message(words);
    settle();
    check(core_starts == 1 && core_pc_at_start == 12'hABC, "core start at CORE_PC");
    check(router_starts == 1 && router_pc_at_start == 10'h123, "router start at ROUTER_PC");
    words = {reply_header(OP_CONTROL, 5'd1, 14'(CTL_CORE_RUN)), 32'h0};
    queue_message(words);
    words = {reply_header(OP_CONTROL, 5'd1, 14'(CTL_ROUTER_RUN)), 32'h0};
    queue_message(words);
    settle();
    check(core_stops == 1 && router_stops == 1 && core_starts == 1 && router_starts == 1, "stops");
    random_reply_order = 1'b1;

    section("a message the tile does not expect is dropped whole");
    words = {header(DEST_TILE, TILE_X, TILE_Y, 4'd3, OP_STORE, 5'd2, 14'hF), 32'h0000_0010, 32'h1234_5678};
    queue_message(words);
    words = {header(DEST_TILE, TILE_X, TILE_Y, 4'd3, 4'd15, 5'd3, 14'h0), 32'h1, 32'h2, 32'h3};
    queue_message(words);
    settle();
    load_expect(address_of(3, 3), memory[address_of(3, 3) >> 2], "a load after dropped messages");
    check(core_starts == 1 && core_stops == 1 && !br_valid && !done_valid, "nothing changed");

    section("random traffic with slow ports");
    inj_ready_percent = 40;
    ej_percent = 50;
    fork
      begin
        for (int i = 0; i < 60; i++) begin
          int bank;
          bank = $urandom_range(7);
          if ($urandom_range(1)) begin
            core_store(address_of(bank, 100 + $urandom_range(3)), $urandom);
          end else begin
            core_load(address_of(bank, 100 + $urandom_range(3)));
          end
        end
      end
      begin
        for (int i = 0; i < 6; i++) begin
          int count;
          count = 1 + $urandom_range(7);
          for (int w = 0; w < count; w++) push_word(32'h9000_0000 + 32'(w));
          push_command(command(1'b1, count, 14'(address_of(i, 200))));
          push_command(command(1'b0, count, 14'(address_of(i, 200))));
          for (int w = 0; w < count; w++) pop_word(32'h9000_0000 + 32'(w), "random block read back");
          pop_done(command(1'b1, count, 14'(address_of(i, 200))), "random write completion");
          pop_done(command(1'b0, count, 14'(address_of(i, 200))), "random read completion");
        end
      end
      begin
        for (int i = 0; i < 3; i++) begin
          tick($urandom_range(50));
          refill_request(1'b1, 10'(STORE_DEPTH * $urandom_range(1024 / STORE_DEPTH - 1)));
        end
      end
    join
    inj_ready_percent = 100;
    ej_percent = 100;
    settle();
    check(max_transfers_out == 1 && max_stores_out <= 4, "limits kept under random traffic");
    check(!busy, "busy falls when everything is done");

    section("reset in mid-traffic");
    hold_acks = 1'b1;
    hold_transfers = 1'b1;
    core_store(address_of(5, 80), 32'h8080_8080);
    push_command(command(1'b0, 4, 14'(address_of(5, 80))));
    push_word(32'h1);
    push_command(command(1'b1, 2, 14'(address_of(5, 84))));
    core_refill_addr = 10'd0;
    core_refill_req = 1'b1;
    tick(6);
    core_refill_req = 1'b0;
    check(busy, "busy with work outstanding");
    hold_acks = 1'b0;
    hold_transfers = 1'b0;
    reset_and_check("reset in mid-traffic");
    check(!br_valid && !done_valid, "nothing delivered to the program after reset");

    section("busy");
    check(!busy, "idle net_if is not busy");
    push_word(32'h2);
    tick();
    check(!busy, "buffered words alone are no work");
    push_command(command(1'b1, 1, 14'(address_of(0, 0))));
    check(busy, "a queued command is work");
    pop_done(command(1'b1, 1, 14'(address_of(0, 0))), "completion");
    settle();
    check(!busy, "idle again");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
