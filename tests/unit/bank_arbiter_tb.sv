// Unit testbench of one bank arbiter with its stream engine, data bank, refill
// engine and code bank, driven from both N links of its tile and the register
// port's bus, and checked against a word model of the bank
module bank_arbiter_tb;
  import trumpeter_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANK = 6;
  localparam int COLUMN = BANK % 4;

  logic        clk;
  logic        rst;
  logic        bist_active;

  // tile's N links, seen from the tile
  logic [31:0] dn_out_data;
  logic        dn_out_valid;
  logic        dn_out_credit;
  logic [31:0] dn_in_data;
  logic        dn_in_valid;
  logic        dn_in_credit;
  logic [31:0] sn_out_data;
  logic        sn_out_valid;
  logic        sn_out_credit;
  logic [31:0] sn_in_data;
  logic        sn_in_valid;
  logic        sn_in_credit;

  // register port bus
  logic        port_request;
  logic        code_request;
  logic [1:0]  port_kind;
  logic        port_write;
  logic [9:0]  port_index;
  logic [31:0] port_wdata;
  logic        port_done;
  logic [31:0] port_rdata;
  logic        code_done;
  logic [31:0] code_rdata;

  // refill engine and SRAMs
  logic [3:0]        refill_valid;
  logic [3:0][9:0]   refill_addr;
  logic [3:0][4:0]   refill_count;
  logic [3:0]        refill_taken;
  logic [3:0]        refill_ready;
  logic [3:0]        refill_load;
  logic              refill_first;
  logic              refill_two;
  logic [63:0]       refill_data;
  logic              data_ce;
  logic              data_we;
  logic [7:0]        data_addr;
  logic [63:0]       data_wdata;
  logic [63:0]       data_rdata;
  logic              code_ce;
  logic              code_we;
  logic [7:0]        code_addr;
  logic [127:0]      code_wdata;
  logic [127:0]      code_rdata_row;

  bank_arbiter #(
    .BANK(BANK)
  ) u_dut (
    .clk                    (clk),
    .rst                    (rst),
    .scan_mode              (1'b0),
    .scan_en                (1'b0),
    .bist_active            (bist_active),
    .from_tile_data         (dn_out_data),
    .from_tile_valid        (dn_out_valid),
    .from_tile_credit       (dn_out_credit),
    .to_tile_data           (dn_in_data),
    .to_tile_valid          (dn_in_valid),
    .to_tile_credit         (dn_in_credit),
    .stream_from_tile_data  (sn_out_data),
    .stream_from_tile_valid (sn_out_valid),
    .stream_from_tile_credit(sn_out_credit),
    .stream_to_tile_data    (sn_in_data),
    .stream_to_tile_valid   (sn_in_valid),
    .stream_to_tile_credit  (sn_in_credit),
    .refill_valid           (refill_valid[COLUMN]),
    .refill_addr            (refill_addr[COLUMN]),
    .refill_count           (refill_count[COLUMN]),
    .refill_taken           (refill_taken[COLUMN]),
    .refill_ready           (refill_ready[COLUMN]),
    .refill_load            (refill_load[COLUMN]),
    .refill_first           (refill_first),
    .refill_two             (refill_two),
    .refill_data            (refill_data),
    .port_request           (port_request),
    .port_kind              (port_kind),
    .port_write             (port_write),
    .port_index             (port_index),
    .port_wdata             (port_wdata),
    .port_done              (port_done),
    .port_rdata             (port_rdata),
    .ram_ce                 (data_ce),
    .ram_we                 (data_we),
    .ram_addr               (data_addr),
    .ram_wdata              (data_wdata),
    .ram_rdata              (data_rdata)
  );

  // One other column of the refill engine is a plain consumer, ready in every
  // cycle, so that two refills share the code bank; the rest stay idle
  localparam int OTHER = (COLUMN + 1) % 4;
  logic        other_valid;
  logic [9:0]  other_addr;
  logic [31:0] other_words [$];

  for (genvar c = 0; c < 4; c++) begin : g_idle
    if (c == OTHER) begin : g_other
      assign refill_valid[c] = other_valid;
      assign refill_addr[c] = other_addr;
      assign refill_count[c] = 5'd24;
      assign refill_ready[c] = 1'b1;
    end else if (c != COLUMN) begin : g_tie
      assign refill_valid[c] = 1'b0;
      assign refill_addr[c] = '0;
      assign refill_count[c] = '0;
      assign refill_ready[c] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (refill_taken[OTHER]) other_valid <= 1'b0;
  end

  always @(negedge clk) begin
    if (refill_load[OTHER]) begin
      if (!refill_first) other_words.push_back(refill_data[31:0]);
      if (refill_first || refill_two) other_words.push_back(refill_data[63:32]);
    end
  end

  refill_engine u_refill (
    .clk         (clk),
    .rst         (rst),
    .bist_active (bist_active),
    .refill_valid(refill_valid),
    .refill_addr (refill_addr),
    .refill_count(refill_count),
    .refill_taken(refill_taken),
    .refill_ready(refill_ready),
    .refill_load (refill_load),
    .refill_first(refill_first),
    .refill_two  (refill_two),
    .refill_data (refill_data),
    .port_request(code_request),
    .port_write  (port_write),
    .port_index  (port_index),
    .port_wdata  (port_wdata),
    .port_done   (code_done),
    .port_rdata  (code_rdata),
    .ram_ce      (code_ce),
    .ram_we      (code_we),
    .ram_addr    (code_addr),
    .ram_wdata   (code_wdata),
    .ram_rdata   (code_rdata_row)
  );

  sram_256x64 u_data (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .ce         (data_ce),
    .we         (data_we),
    .addr       (data_addr),
    .wdata      (data_wdata),
    .rdata      (data_rdata),
    .bist_en    (1'b0),
    .bist_ce    (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (8'd0),
    .bist_data  (1'b0),
    .bist_check (1'b0),
    .bist_expect(1'b0),
    .bist_clear (1'b0),
    .bist_fail  ()
  );

  sram_256x128 u_code (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .ce         (code_ce),
    .we         (code_we),
    .addr       (code_addr),
    .wdata      (code_wdata),
    .rdata      (code_rdata_row),
    .bist_en    (1'b0),
    .bist_ce    (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (8'd0),
    .bist_data  (1'b0),
    .bist_check (1'b0),
    .bist_expect(1'b0),
    .bist_clear (1'b0),
    .bist_fail  ()
  );

  // Clock
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #100000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // ------------------------------------------------------------------
  // Tile side of the links. Everything is driven at the falling edge; a credit
  // counted at one falling edge is spent from the next.

  logic [31:0] dn_send [$];
  logic [31:0] sn_send [$];
  logic [31:0] dn_fifo [$];
  logic [31:0] sn_fifo [$];
  int          dn_credits;
  int          sn_credits;
  int          dn_pop_percent = 100;
  int          sn_pop_percent = 100;
  int          sn_gap_percent = 0;
  logic [31:0] dn_words [$];
  logic [31:0] sn_words [$];
  int          dn_first_word_cycle [$];
  int          dn_word_cycle [$];

  always @(negedge clk) begin
    if (rst) begin
      dn_credits = LINK_CREDITS;
      sn_credits = LINK_CREDITS;
      dn_out_valid = 1'b0;
      sn_out_valid = 1'b0;
      dn_in_credit = 1'b0;
      sn_in_credit = 1'b0;
      dn_fifo.delete();
      sn_fifo.delete();
    end else begin
      // senders
      if (dn_credits > 0 && dn_send.size() > 0) begin
        dn_out_valid = 1'b1;
        dn_out_data = dn_send.pop_front();
        dn_credits--;
      end else begin
        dn_out_valid = 1'b0;
      end
      if (sn_credits > 0 && sn_send.size() > 0 && $urandom_range(99) >= sn_gap_percent) begin
        sn_out_valid = 1'b1;
        sn_out_data = sn_send.pop_front();
        sn_credits--;
      end else begin
        sn_out_valid = 1'b0;
      end
      if (dn_out_credit) dn_credits++;
      if (sn_out_credit) sn_credits++;

      // receivers: pop before capture, so a word never leaves in its arrival cycle
      dn_in_credit = 1'b0;
      sn_in_credit = 1'b0;
      if (dn_fifo.size() > 0 && $urandom_range(99) < dn_pop_percent) begin
        dn_words.push_back(dn_fifo.pop_front());
        dn_word_cycle.push_back(cycle);
        dn_in_credit = 1'b1;
      end
      if (sn_fifo.size() > 0 && $urandom_range(99) < sn_pop_percent) begin
        sn_words.push_back(sn_fifo.pop_front());
        sn_in_credit = 1'b1;
      end
      if (dn_in_valid) begin
        dn_fifo.push_back(dn_in_data);
        dn_first_word_cycle.push_back(cycle);
        if (dn_fifo.size() > LINK_FIFO_DEPTH) begin
          $display("ERROR dynamic reply overran the tile's 4-word FIFO");
          errors++;
        end
      end
      if (sn_in_valid) begin
        sn_fifo.push_back(sn_in_data);
        if (sn_fifo.size() > LINK_FIFO_DEPTH) begin
          $display("ERROR read stream overran the tile's 4-word FIFO");
          errors++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Word model of the bank and expected replies

  logic [31:0] bank [512];
  logic [31:0] code [1024];

  typedef struct {
    logic [3:0]  op;
    logic [4:0]  len;
    logic [13:0] param;
    logic [31:0] data [$];
  } reply_t;

  reply_t      expected [16][$];
  reply_t      expected_refill [$];
  int          acks_expected [16];

  function automatic logic [31:0] header(input logic [1:0] kind, input int x, input int y, input int source,
                                         input logic [3:0] op, input int len, input int param);
    logic [31:0] word;
    word = '0;
    word[HDR_KIND_MSB:HDR_KIND_LSB] = kind;
    word[HDR_X_MSB:HDR_X_LSB] = 2'(x);
    word[HDR_Y] = 1'(y);
    word[HDR_SRC_MSB:HDR_SRC_LSB] = 4'(source);
    word[HDR_OP_MSB:HDR_OP_LSB] = op;
    word[HDR_LEN_MSB:HDR_LEN_LSB] = 5'(len);
    word[HDR_PARAM_MSB:HDR_PARAM_LSB] = 14'(param);
    return word;
  endfunction

  function automatic logic [31:0] bank_header(input int source, input logic [3:0] op, input int len, input int param);
    return header(DEST_BANK, BANK % 4, BANK / 4, source, op, len, param);
  endfunction

  function automatic logic [31:0] byte_address(input int word);
    return 32'(BANK * 2048 + word * 4);
  endfunction

  // Requester that a reply header names
  function automatic int reply_requester(input logic [31:0] word);
    case (word[HDR_KIND_MSB:HDR_KIND_LSB])
      DEST_TILE: return int'(word[HDR_X_MSB:HDR_X_LSB]) + 4 * int'(word[HDR_Y]);
      DEST_WEST: return 8 + int'(word[HDR_Y]);
      DEST_EAST: return 10 + int'(word[HDR_Y]);
      default: return 15;
    endcase
  endfunction

  task automatic expect_reply(input int requester, input logic [3:0] op, input int len, input int param,
                              input logic [31:0] data [$]);
    reply_t reply;
    reply.op = op;
    reply.len = 5'(len);
    reply.param = 14'(param);
    reply.data = data;
    expected[requester].push_back(reply);
  endtask

  // Reply checker: messages from the dynamic link, each matched to its requester
  int replies_seen = 0;
  logic [31:0] control_words [$];

  always @(negedge clk) begin
    logic [31:0] head;
    int requester;
    int len;
    reply_t want;
    while (dn_words.size() > 0) begin
      head = dn_words[0];
      len = int'(head[HDR_LEN_MSB:HDR_LEN_LSB]);
      if (dn_words.size() < len + 1) break;
      void'(dn_words.pop_front());
      requester = reply_requester(head);
      if (head[HDR_OP_MSB:HDR_OP_LSB] == OP_CONTROL) begin
        if (head[HDR_KIND_MSB:HDR_KIND_LSB] != DEST_TILE || requester != BANK ||
            head[HDR_SRC_MSB:HDR_SRC_LSB] != SRC_REG_PORT || len != 1) begin
          $display("ERROR control header %08h", head);
          errors++;
        end
        control_words.push_back({head[3:0], 28'd0});
        control_words.push_back(dn_words.pop_front());
        continue;
      end
      if (head[HDR_OP_MSB:HDR_OP_LSB] == OP_STORE_ACK) begin
        if (len != 0 || acks_expected[requester] == 0) begin
          $display("ERROR unexpected acknowledgement %08h to requester %0d", head, requester);
          errors++;
        end else begin
          acks_expected[requester]--;
        end
        replies_seen++;
        continue;
      end
      if (head[HDR_OP_MSB:HDR_OP_LSB] == OP_REFILL_DATA && requester == BANK && expected_refill.size() > 0) begin
        want = expected_refill.pop_front();
      end else if (expected[requester].size() == 0) begin
        $display("ERROR unexpected reply %08h to requester %0d", head, requester);
        errors++;
        for (int i = 0; i < len; i++) void'(dn_words.pop_front());
        continue;
      end else begin
        want = expected[requester].pop_front();
      end
      if (head[HDR_OP_MSB:HDR_OP_LSB] != want.op || head[HDR_LEN_MSB:HDR_LEN_LSB] != want.len ||
          head[HDR_PARAM_MSB:HDR_PARAM_LSB] != want.param) begin
        $display("ERROR reply header %08h to requester %0d, expected op %0d len %0d param %0h", head, requester,
                 want.op, want.len, want.param);
        errors++;
      end
      for (int i = 0; i < len; i++) begin
        logic [31:0] word;
        word = dn_words.pop_front();
        if (i < want.data.size() && word !== want.data[i]) begin
          $display("ERROR reply to requester %0d word %0d is %08h, expected %08h", requester, i, word, want.data[i]);
          errors++;
        end
      end
      replies_seen++;
    end
  end

  function automatic bit replies_done();
    for (int r = 0; r < 16; r++) begin
      if (expected[r].size() != 0 || acks_expected[r] != 0) return 1'b0;
    end
    if (expected_refill.size() != 0) return 1'b0;
    return dn_send.size() == 0 && dn_words.size() == 0 && dn_fifo.size() == 0;
  endfunction

  task automatic wait_replies(input int limit);
    int waited;
    waited = 0;
    while (!replies_done() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!replies_done()) begin
      $display("ERROR replies missing after %0d cycles", limit);
      for (int r = 0; r < 16; r++) begin
        if (expected[r].size() != 0 || acks_expected[r] != 0) begin
          $display("  requester %0d: %0d replies and %0d acknowledgements missing", r, expected[r].size(),
                   acks_expected[r]);
        end
      end
      errors++;
    end
  endtask

  // ------------------------------------------------------------------
  // Requests

  task automatic load(input int source, input int word);
    logic [31:0] data [$];
    data.push_back(bank[word]);
    expect_reply(source, OP_LOAD_REPLY, 1, 0, data);
    dn_send.push_back(bank_header(source, OP_LOAD, 1, 0));
    dn_send.push_back(byte_address(word));
  endtask

  task automatic store(input int source, input int word, input logic [31:0] value, input logic [3:0] mask);
    for (int i = 0; i < 4; i++) begin
      if (mask[i]) bank[word][8 * i +: 8] = value[8 * i +: 8];
    end
    acks_expected[source]++;
    dn_send.push_back(bank_header(source, OP_STORE, 2, int'(mask)));
    dn_send.push_back(byte_address(word));
    dn_send.push_back(value);
  endtask

  task automatic block_write(input int source, input int word, input int count, input logic [31:0] seed);
    logic [31:0] none [$];
    expect_reply(source, OP_BLOCK_DONE, 0, count - 1, none);
    dn_send.push_back(bank_header(source, OP_BLOCK_WRITE, count + 1, count - 1));
    dn_send.push_back(byte_address(word));
    for (int i = 0; i < count; i++) begin
      bank[(word + i) % 512] = seed + 32'(i);
      dn_send.push_back(seed + 32'(i));
    end
  endtask

  task automatic block_read(input int source, input int word, input int count);
    logic [31:0] data [$];
    for (int i = 0; i < count; i++) data.push_back(bank[(word + i) % 512]);
    expect_reply(source, OP_BLOCK_DATA, count, count - 1, data);
    dn_send.push_back(bank_header(source, OP_BLOCK_READ, 1, count - 1));
    dn_send.push_back(byte_address(word));
  endtask

  task automatic refill(input int target, input int word, input int count);
    logic [31:0] data [$];
    for (int i = 0; i < count; i++) data.push_back(code[word + i]);
    begin
      reply_t reply;
      reply.op = OP_REFILL_DATA;
      reply.len = 5'(count);
      reply.param = 14'((count << 8) | target);
      reply.data = data;
      expected_refill.push_back(reply);
    end
    dn_send.push_back(bank_header(BANK, OP_REFILL, 1, (count << 8) | target));
    dn_send.push_back(32'(word));
  endtask

  // Register port bus
  task automatic port_access(input bit code_bank, input logic [1:0] kind, input bit write, input int index,
                             input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge clk);
    port_kind = kind;
    port_write = write;
    port_index = 10'(index);
    port_wdata = wdata;
    if (code_bank) code_request = 1'b1;
    else port_request = 1'b1;
    waited = 0;
    while (!(code_bank ? code_done : port_done) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 400) begin
      $display("ERROR register port access %0d.%0d.%0d not done", code_bank, kind, index);
      errors++;
    end
    rdata = code_bank ? code_rdata : port_rdata;
    port_request = 1'b0;
    code_request = 1'b0;
    @(negedge clk);
  endtask

  task automatic port_write_word(input int word, input logic [31:0] value);
    logic [31:0] unused;
    bank[word] = value;
    port_access(1'b0, 2'd0, 1'b1, word, value, unused);
  endtask

  task automatic port_check_word(input int word);
    logic [31:0] value;
    port_access(1'b0, 2'd0, 1'b0, word, '0, value);
    if (value !== bank[word]) begin
      $display("ERROR bank word %0d reads %08h, expected %08h", word, value, bank[word]);
      errors++;
    end
  endtask

  task automatic stream_write(input int register, input int value);
    logic [31:0] unused;
    port_access(1'b0, 2'd2, 1'b1, register, 32'(value), unused);
  endtask

  task automatic stream_check(input int register, input int value);
    logic [31:0] read;
    port_access(1'b0, 2'd2, 1'b0, register, '0, read);
    if (read !== 32'(value)) begin
      $display("ERROR stream register %0d reads %0d, expected %0d", register, read, value);
      errors++;
    end
  endtask

  // ------------------------------------------------------------------
  // Monitors: the parser's wait for the bank, and the bank's use

  int parse_wait;
  int parse_wait_max = 0;
  int stream_grants = 0;
  int dynamic_grants = 0;

  always @(negedge clk) begin
    if (!rst && u_dut.parse_bank_request && !u_dut.parse_grant && !u_dut.merge_pending && !bist_active) begin
      parse_wait++;
    end else if (u_dut.parse_grant) begin
      if (parse_wait > parse_wait_max) parse_wait_max = parse_wait;
      parse_wait = 0;
    end
    if (u_dut.stream_grant) stream_grants++;
    if (u_dut.parse_grant || u_dut.send_grant) dynamic_grants++;
  end

  // ------------------------------------------------------------------
  // Core clock gate, seen through the arbiter's own enable

  // A request at the FIFO head, a port access or refill data must find the gate open
  always @(posedge clk) begin
    if (!rst && !u_dut.enable_core && (u_dut.head_valid || port_request || refill_load[COLUMN])) begin
      $display("ERROR core clock gate closed in cycle %0d with work waiting", cycle);
      errors++;
    end
  end

  int port_done_cycles = 0;
  always @(negedge clk) begin
    if (port_done) port_done_cycles++;
  end

  task automatic expect_closed(input string what, input int cycles);
    int open_cycles;
    open_cycles = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (u_dut.enable_core) open_cycles++;
    end
    if (open_cycles != 0) begin
      $display("ERROR core clock gate open in %0d of %0d quiet cycles %s", open_cycles, cycles, what);
      errors++;
    end
  endtask

  // Steps to just after the next clock edge, counting cycles with the gate closed
  task automatic next_cycle(inout int closed);
    @(posedge clk);
    #0.1;
    if (!u_dut.enable_core) closed++;
  endtask

  // A load whose header goes out gap cycles after the last word of the reply
  // before it. Gives the cycles from that header to its reply header, and the
  // cycles in between with the gate closed.
  task automatic load_after_reply(input int gap, input int word, output int latency, output int closed);
    int sent;
    int words;
    closed = 0;
    load(5, word + 1);
    words = 0;
    while (words < 2) begin
      next_cycle(closed);
      if (dn_in_valid) words++;
    end
    closed = 0;
    repeat (gap) next_cycle(closed);
    load(5, word);
    sent = cycle;
    do begin
      next_cycle(closed);
    end while (!dn_in_valid);
    latency = cycle - sent;
    wait_replies(100);
  endtask

  // A write and a read of one bank word or stream register with the request
  // low for a single cycle between them, as the register port drops it in
  // the cycle after the answer
  task automatic port_back_to_back(input logic [1:0] kind, input int index, input logic [31:0] data);
    int done_before;
    int waited;
    done_before = port_done_cycles;
    if (kind == 2'd0) bank[index] = data;
    @(negedge clk);
    port_kind = kind;
    port_write = 1'b1;
    port_index = 10'(index);
    port_wdata = data;
    port_request = 1'b1;
    waited = 0;
    while (!port_done && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 100) begin
      $display("ERROR back-to-back write %0d.%0d not done", kind, index);
      errors++;
    end
    @(negedge clk);
    port_request = 1'b0;
    @(negedge clk);
    port_write = 1'b0;
    port_wdata = '0;
    port_request = 1'b1;
    waited = 0;
    while (!port_done && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 100) begin
      $display("ERROR back-to-back read %0d.%0d not done", kind, index);
      errors++;
    end else if (port_rdata !== data) begin
      $display("ERROR back-to-back read %0d.%0d gives %08h, expected %08h", kind, index, port_rdata, data);
      errors++;
    end
    @(negedge clk);
    port_request = 1'b0;
    repeat (4) @(negedge clk);
    if (port_done_cycles - done_before != 2) begin
      $display("ERROR two back-to-back port accesses were answered %0d times", port_done_cycles - done_before);
      errors++;
    end
  endtask

  // ------------------------------------------------------------------

  logic [31:0] value;
  logic [31:0] stream_expect [$];
  int          start_cycle;
  int          words_before;

  initial begin
    rst = 1'b1;
    bist_active = 1'b0;
    port_request = 1'b0;
    code_request = 1'b0;
    port_kind = '0;
    port_write = 1'b0;
    port_index = '0;
    port_wdata = '0;
    other_valid = 1'b0;
    other_addr = '0;
    parse_wait = 0;
    foreach (acks_expected[r]) acks_expected[r] = 0;
    for (int w = 0; w < 512; w++) bank[w] = 32'h6000_0000 | 32'(w * 7);
    for (int w = 0; w < 1024; w++) code[w] = 32'hc0de_0000 | 32'(w);
    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // Register port: bank words, both halves of a row, and code rows
    for (int w = 0; w < 512; w++) port_write_word(w, bank[w]);
    port_write_word(33, 32'h1111_1111);
    port_write_word(32, 32'h2222_2222);
    for (int w = 0; w < 64; w++) port_check_word(w);
    for (int w = 0; w < 64; w++) begin
      port_access(1'b1, 2'd0, 1'b1, 96 + w, code[96 + w], value);
    end
    port_access(1'b1, 2'd0, 1'b0, 97, '0, value);
    if (value !== code[97]) begin
      $display("ERROR code word 97 reads %08h", value);
      errors++;
    end

    // Loads, stores with byte masks, and a load after a store from the same tile
    load(BANK, 5);
    load(0, 6);
    load(SRC_W1, 7);
    load(SRC_E0, 8);
    store(3, 10, 32'haabb_ccdd, 4'b0101);
    store(3, 11, 32'h1234_5678, 4'b1111);
    store(3, 12, 32'hffff_ffff, 4'b1000);
    store(SRC_E1, 13, 32'h0102_0304, 4'b0010);
    load(3, 10);
    wait_replies(300);
    load(SRC_E1, 13);
    load(2, 12);
    wait_replies(300);

    // Block writes: aligned, odd start, odd length, eight words; then read back
    block_write(1, 20, 8, 32'hb100_0000);
    block_write(2, 31, 3, 32'hb200_0000);
    block_write(SRC_W0, 40, 5, 32'hb300_0000);
    block_write(4, 51, 1, 32'hb400_0000);
    block_write(5, 510, 2, 32'hb500_0000);
    wait_replies(400);
    block_read(1, 20, 8);
    block_read(2, 31, 3);
    block_read(SRC_W0, 40, 5);
    block_read(4, 50, 2);
    block_read(5, 511, 1);
    block_read(7, 33, 7);
    wait_replies(400);
    for (int w = 18; w < 54; w++) port_check_word(w);

    // Refill of 16 words: from the request's first word to the last word out
    dn_words.delete();
    dn_word_cycle.delete();
    start_cycle = cycle;
    refill(1, 96, STORE_DEPTH);
    wait_replies(200);
    $display("FIGURE refill_arbiter_cycles %0d", dn_word_cycle[dn_word_cycle.size() - 1] - start_cycle);
    other_addr = 10'd100;
    other_valid = 1'b1;
    refill(0, 101, 8);
    load(BANK, 3);
    refill(1, 120, 24);
    wait_replies(300);
    for (int i = 0; i < 24; i++) begin
      if (i >= other_words.size() || other_words[i] !== code[100 + i]) begin
        $display("ERROR second column's refill word %0d wrong", i);
        errors++;
        break;
      end
    end

    // Control messages from the register port, with replies queued meanwhile
    load(0, 40);
    load(1, 41);
    port_access(1'b0, 2'd1, 1'b1, 2, 32'h0000_0001, value);
    port_access(1'b0, 2'd1, 1'b1, 3, 32'h0000_0064, value);
    wait_replies(300);
    if (control_words.size() != 4 || control_words[0] !== 32'h2000_0000 || control_words[1] !== 32'h0000_0001 ||
        control_words[2] !== 32'h3000_0000 || control_words[3] !== 32'h0000_0064) begin
      $display("ERROR control messages: %p", control_words);
      errors++;
    end

    // Messages a bank does not expect are dropped whole
    dn_send.push_back(bank_header(0, OP_LOAD_REPLY, 1, 0));
    dn_send.push_back(32'hdead_beef);
    dn_send.push_back(bank_header(2, OP_REFILL, 1, 16 << 8));
    dn_send.push_back(32'd0);
    dn_send.push_back(bank_header(0, OP_CONTROL, 1, 0));
    dn_send.push_back(32'hdead_beef);
    dn_send.push_back(bank_header(0, OP_STORE_ACK, 0, 0));
    load(0, 44);
    wait_replies(300);

    // Slow receiver: replies back up behind credits, requests keep being taken
    dn_pop_percent = 20;
    for (int r = 0; r < 12; r++) begin
      if (r % 3 == 0) block_read(r, 100 + r, 8);
      else if (r % 3 == 1) load(r, 200 + r);
      else store(r, 300 + r, 32'h5500_0000 | r, 4'b1111);
    end
    for (int r = 0; r < 12; r += 3) store(r, 320 + r, 32'h7700_0000 | r, 4'b1100);
    wait_replies(3000);
    dn_pop_percent = 100;
    for (int r = 0; r < 12; r++) port_check_word(300 + r);

    // Streams: a write ring and a read ring at full rate, in separate regions
    for (int w = 400; w < 412; w++) port_write_word(w, 32'h4000_0000 | w);
    stream_write(3, 64);
    stream_write(4, 8);
    stream_write(5, 1);
    stream_write(0, 400);
    stream_write(1, 12);
    stream_write(2, 1);
    for (int i = 0; i < 40; i++) sn_send.push_back(32'h5100_0000 | i);
    start_cycle = cycle;
    repeat (80) @(negedge clk);
    words_before = sn_words.size();
    repeat (100) @(negedge clk);
    $display("FIGURE read_stream_words_per_100_cycles %0d", sn_words.size() - words_before);
    if (sn_words.size() - words_before < 98) begin
      $display("ERROR read stream moved %0d words in 100 cycles", sn_words.size() - words_before);
      errors++;
    end

    // dynamic traffic while both streams run: its bank wait stays within two cycles
    for (int i = 0; i < 120; i++) sn_send.push_back(32'h5200_0000 | i);
    for (int r = 0; r < 8; r++) begin
      store(r, 450 + r, 32'h4500_0000 | r, 4'b0011);
      block_write(r, 460 + 8 * r, 5, 32'h4600_0000 | (r << 8));
    end
    wait_replies(1000);
    for (int r = 0; r < 8; r++) load(r, 450 + r);
    wait_replies(400);
    $display("FIGURE dynamic_wait_max_cycles %0d", parse_wait_max);
    if (parse_wait_max > 2) begin
      $display("ERROR a dynamic request waited %0d cycles for the bank", parse_wait_max);
      errors++;
    end
    while (sn_send.size() > 0) @(negedge clk);
    repeat (20) @(negedge clk);
    stream_write(5, 0);
    stream_write(2, 0);
    repeat (20) @(negedge clk);
    stream_check(7, 160);
    for (int i = 0; i < 8; i++) begin
      bank[64 + (152 + i) % 8] = 32'h5200_0000 | (112 + i);
    end
    for (int w = 64; w < 72; w++) port_check_word(w);
    for (int i = 0; i < sn_words.size() && i < 200; i++) begin
      if (sn_words[i] !== (32'h4000_0000 | (400 + i % 12))) begin
        $display("ERROR read stream word %0d is %08h", i, sn_words[i]);
        errors++;
        break;
      end
    end

    // Follow mode: a FIFO through the bank, with pauses that leave lone words
    sn_words.delete();
    sn_fifo.delete();
    stream_write(3, 200);
    stream_write(4, 10);
    stream_write(0, 0);
    stream_write(1, 2);
    stream_write(5, 1);
    stream_write(2, 3);
    stream_expect.delete();
    sn_gap_percent = 60;
    sn_pop_percent = 50;
    for (int i = 0; i < 33; i++) begin
      sn_send.push_back(32'h5300_0000 | i);
      stream_expect.push_back(32'h5300_0000 | i);
    end
    start_cycle = 0;
    while ((sn_words.size() < 33 || sn_send.size() > 0) && start_cycle < 2000) begin
      @(negedge clk);
      start_cycle++;
    end
    repeat (30) @(negedge clk);
    if (sn_words.size() != 33) begin
      $display("ERROR follow mode delivered %0d words, expected 33", sn_words.size());
      errors++;
    end
    foreach (sn_words[i]) begin
      if (i < 33 && sn_words[i] !== stream_expect[i]) begin
        $display("ERROR follow mode word %0d is %08h", i, sn_words[i]);
        errors++;
        break;
      end
    end
    stream_check(6, 33);
    stream_check(7, 33);
    bank[202] = 32'h5300_0020;
    port_check_word(202);

    // The writer waits while the followed region is full
    sn_words.delete();
    sn_gap_percent = 0;
    sn_pop_percent = 0;
    for (int i = 0; i < 20; i++) sn_send.push_back(32'h5400_0000 | i);
    repeat (100) @(negedge clk);
    port_access(1'b0, 2'd2, 1'b0, 7, '0, value);
    if (value < 33 + 10 + 4 || value > 33 + 10 + 6) begin
      $display("ERROR writer took %0d words into a full followed region", value - 33);
      errors++;
    end
    sn_pop_percent = 100;
    repeat (100) @(negedge clk);
    stream_check(7, 53);
    stream_check(6, 53);
    foreach (sn_words[i]) begin
      if (sn_words[i] !== (32'h5400_0000 | i)) begin
        $display("ERROR follow mode word %0d after the full region is %08h", i, sn_words[i]);
        errors++;
        break;
      end
    end

    // BIST holds the bank; requests wait and go on afterwards
    bist_active = 1'b1;
    load(2, 450);
    store(2, 451, 32'h9999_9999, 4'b1111);
    repeat (40) @(negedge clk);
    if (expected[2].size() != 1) begin
      $display("ERROR a load was answered while BIST held the bank");
      errors++;
    end
    bist_active = 1'b0;
    wait_replies(300);
    port_check_word(451);

    stream_check(0, 0);
    stream_check(1, 2);
    stream_check(2, 3);
    stream_check(3, 200);
    stream_check(4, 10);
    stream_check(5, 1);

    // Gate closed once the streams stop and nothing is left. A lone even word
    // stays held after its write until its partner comes, and keeps the gate
    // open, so the write stream takes the words left in its FIFO and is then
    // started once more with the FIFO empty, which drops the held word.
    sn_send.delete();
    stream_write(2, 0);
    stream_write(5, 1);
    repeat (20) @(negedge clk);
    stream_write(5, 0);
    stream_write(5, 1);
    stream_write(5, 0);
    repeat (10) @(negedge clk);
    expect_closed("after the streams stop", 20);

    // A load 0 to 3 cycles after the last reply word leaves, against the same
    // loads with the gate held open
    begin
      int latency [4];
      int open_latency [4];
      int closed [4];
      int unused;
      force u_dut.enable_core = 1'b1;
      for (int gap = 0; gap < 4; gap++) begin
        load_after_reply(gap, 130 + 2 * gap, open_latency[gap], unused);
        repeat (10) @(negedge clk);
      end
      release u_dut.enable_core;
      repeat (10) @(negedge clk);
      for (int gap = 0; gap < 4; gap++) begin
        load_after_reply(gap, 130 + 2 * gap, latency[gap], closed[gap]);
        $display("FIGURE wake_gap_%0d latency %0d closed_cycles %0d", gap, latency[gap], closed[gap]);
        if (latency[gap] != open_latency[gap]) begin
          $display("ERROR a load %0d cycles after a reply took %0d cycles, %0d with the gate held open", gap,
                   latency[gap], open_latency[gap]);
          errors++;
        end
        repeat (10) @(negedge clk);
      end
      if (closed[3] == 0) begin
        $display("ERROR the gate never closed between a reply and a load 3 cycles later");
        errors++;
      end
    end

    // Register port accesses back to back to the idle bank
    expect_closed("before the port accesses", 10);
    port_back_to_back(2'd0, 140, 32'h1400_beef);
    port_back_to_back(2'd0, 141, 32'h1410_cafe);
    port_check_word(140);
    port_check_word(141);
    expect_closed("between the port accesses", 5);
    port_back_to_back(2'd2, 3, 32'd120);
    stream_check(3, 120);
    expect_closed("after the port accesses", 10);

    // Core reset in the middle of a block write, then a load in the first
    // cycle out of reset. The block is written once in full first, so the bank
    // holds the same words however much of the second write lands.
    block_write(6, 150, 8, 32'hc500_0000);
    wait_replies(300);
    expect_closed("before the cut block write", 5);
    block_write(6, 150, 8, 32'hc500_0000);
    while (dn_send.size() > 4) @(negedge clk);
    repeat (2) @(negedge clk);
    if (u_dut.parse_state.name() != "PARSE_BLOCK_WORDS") begin
      $display("ERROR the block write was not under way when the reset came");
      errors++;
    end
    rst = 1'b1;
    dn_send.delete();
    expected[6].delete();
    repeat (10) @(negedge clk);
    load(6, 153);
    @(posedge clk);
    #0.1;
    rst = 1'b0;
    #0.1;
    if (u_dut.enable_core) begin
      $display("ERROR core clock gate open in the first cycle out of reset");
      errors++;
    end
    wait_replies(100);
    for (int w = 150; w < 158; w++) port_check_word(w);

    // BIST taking the bank while a store's write half is due, and giving it
    // back while a load waits
    expect_closed("before BIST", 5);
    store(4, 160, 32'h1600_5a5a, 4'b1111);
    while (!u_dut.merge_pending) begin
      @(posedge clk);
      #0.1;
    end
    bist_active = 1'b1;
    load(4, 161);
    begin
      int closed_in_bist;
      closed_in_bist = 0;
      repeat (30) next_cycle(closed_in_bist);
      if (closed_in_bist != 0) begin
        $display("ERROR core clock gate closed in %0d cycles of BIST with a load waiting", closed_in_bist);
        errors++;
      end
    end
    if (expected[4].size() != 1) begin
      $display("ERROR a load was answered while BIST held the bank");
      errors++;
    end
    bist_active = 1'b0;
    wait_replies(300);
    port_check_word(160);
    expect_closed("at the end", 20);

    $display("FIGURE replies %0d", replies_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
