// Tile-level testbench for processor, FPU and routing corners
//
// The bench plays the bank arbiter on the tile's N links. It answers refills
// from a code image and loads, stores and block transfers from a bank image,
// starts the core with control messages, and compares the bank with the
// expected words once the core has stopped. Static words can be fed into and
// expected out of every static link.
`timescale 1ns/1ps
module tile_tb;
  import trumpeter_pkg::*;

  localparam int CODE_WORDS = 1024;
  localparam int BANK_WORDS = 512;
  localparam int EXPECT_MAX = 1024;
  localparam int EDGE_MAX = 4096;
  localparam int PARAM_MAX = 16;
  localparam logic [47:0] END_ACCESS = 48'hFFFF_FFFF_FFFF;
  localparam logic [39:0] END_EDGE = 40'hFF_FFFF_FFFF;
  localparam int REPLY_LATENCY = 3;
  localparam int QUIET_CYCLES = 64;

  // Clock and reset
  real period_ns;
  logic clk;
  logic rst_n;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Links: 0 n_sn, 1 n_dn, 2 e_sn, 3 e_dn, 4 s_sn, 5 s_dn, 6 w_sn, 7 w_dn
  logic [31:0] in_data [8];
  logic        in_valid [8];
  logic        in_credit [8];
  logic [31:0] out_data [8];
  logic        out_valid [8];
  logic        out_credit [8];
  logic [1:0]  tile_x;
  logic        tile_y;
  logic        ctl_running;
  logic        ctl_fault;
  logic [7:0]  scan_out;

  tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .n_sn_in_data  (in_data[0]),
    .n_sn_in_valid (in_valid[0]),
    .n_sn_in_credit(in_credit[0]),
    .n_sn_out_data (out_data[0]),
    .n_sn_out_valid(out_valid[0]),
    .n_sn_out_credit(out_credit[0]),
    .n_dn_in_data  (in_data[1]),
    .n_dn_in_valid (in_valid[1]),
    .n_dn_in_credit(in_credit[1]),
    .n_dn_out_data (out_data[1]),
    .n_dn_out_valid(out_valid[1]),
    .n_dn_out_credit(out_credit[1]),
    .e_sn_in_data  (in_data[2]),
    .e_sn_in_valid (in_valid[2]),
    .e_sn_in_credit(in_credit[2]),
    .e_sn_out_data (out_data[2]),
    .e_sn_out_valid(out_valid[2]),
    .e_sn_out_credit(out_credit[2]),
    .e_dn_in_data  (in_data[3]),
    .e_dn_in_valid (in_valid[3]),
    .e_dn_in_credit(in_credit[3]),
    .e_dn_out_data (out_data[3]),
    .e_dn_out_valid(out_valid[3]),
    .e_dn_out_credit(out_credit[3]),
    .s_sn_in_data  (in_data[4]),
    .s_sn_in_valid (in_valid[4]),
    .s_sn_in_credit(in_credit[4]),
    .s_sn_out_data (out_data[4]),
    .s_sn_out_valid(out_valid[4]),
    .s_sn_out_credit(out_credit[4]),
    .s_dn_in_data  (in_data[5]),
    .s_dn_in_valid (in_valid[5]),
    .s_dn_in_credit(in_credit[5]),
    .s_dn_out_data (out_data[5]),
    .s_dn_out_valid(out_valid[5]),
    .s_dn_out_credit(out_credit[5]),
    .w_sn_in_data  (in_data[6]),
    .w_sn_in_valid (in_valid[6]),
    .w_sn_in_credit(in_credit[6]),
    .w_sn_out_data (out_data[6]),
    .w_sn_out_valid(out_valid[6]),
    .w_sn_out_credit(out_credit[6]),
    .w_dn_in_data  (in_data[7]),
    .w_dn_in_valid (in_valid[7]),
    .w_dn_in_credit(in_credit[7]),
    .w_dn_out_data (out_data[7]),
    .w_dn_out_valid(out_valid[7]),
    .w_dn_out_credit(out_credit[7]),
    .tile_x        (tile_x),
    .tile_y        (tile_y),
    .ctl_running   (ctl_running),
    .ctl_fault     (ctl_fault),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Neighbors and the memory side, reset with the tile
  edge_link u_n_sn (
    .clk(clk), .link_rst_n(rst_n), .link_number(4'd8), .window(1'b0),
    .in_data(in_data[0]), .in_valid(in_valid[0]), .in_credit(in_credit[0]),
    .out_data(out_data[0]), .out_valid(out_valid[0]), .out_credit(out_credit[0])
  );
  edge_link u_n_dn (
    .clk(clk), .link_rst_n(rst_n), .link_number(4'd9), .window(1'b0),
    .in_data(in_data[1]), .in_valid(in_valid[1]), .in_credit(in_credit[1]),
    .out_data(out_data[1]), .out_valid(out_valid[1]), .out_credit(out_credit[1])
  );
  edge_link u_e_sn (
    .clk(clk), .link_rst_n(rst_n), .link_number(4'd10), .window(1'b0),
    .in_data(in_data[2]), .in_valid(in_valid[2]), .in_credit(in_credit[2]),
    .out_data(out_data[2]), .out_valid(out_valid[2]), .out_credit(out_credit[2])
  );
  edge_link u_e_dn (
    .clk(clk), .link_rst_n(rst_n), .link_number(4'd11), .window(1'b0),
    .in_data(in_data[3]), .in_valid(in_valid[3]), .in_credit(in_credit[3]),
    .out_data(out_data[3]), .out_valid(out_valid[3]), .out_credit(out_credit[3])
  );
  edge_link u_s_sn (
    .clk(clk), .link_rst_n(rst_n), .link_number(4'd12), .window(1'b0),
    .in_data(in_data[4]), .in_valid(in_valid[4]), .in_credit(in_credit[4]),
    .out_data(out_data[4]), .out_valid(out_valid[4]), .out_credit(out_credit[4])
  );
  edge_link u_s_dn (
    .clk(clk), .link_rst_n(rst_n), .link_number(4'd13), .window(1'b0),
    .in_data(in_data[5]), .in_valid(in_valid[5]), .in_credit(in_credit[5]),
    .out_data(out_data[5]), .out_valid(out_valid[5]), .out_credit(out_credit[5])
  );
  edge_link u_w_sn (
    .clk(clk), .link_rst_n(rst_n), .link_number(4'd14), .window(1'b0),
    .in_data(in_data[6]), .in_valid(in_valid[6]), .in_credit(in_credit[6]),
    .out_data(out_data[6]), .out_valid(out_valid[6]), .out_credit(out_credit[6])
  );
  edge_link u_w_dn (
    .clk(clk), .link_rst_n(rst_n), .link_number(4'd15), .window(1'b0),
    .in_data(in_data[7]), .in_valid(in_valid[7]), .in_credit(in_credit[7]),
    .out_data(out_data[7]), .out_valid(out_valid[7]), .out_credit(out_credit[7])
  );

  // Run data
  string test_name;
  string folder;
  logic [31:0] code [CODE_WORDS];
  logic [31:0] bank [BANK_WORDS];
  logic [47:0] expect_words [EXPECT_MAX];
  logic [39:0] edge_in_words [EDGE_MAX];
  logic [39:0] edge_out_words [EDGE_MAX];
  logic [31:0] params [PARAM_MAX];
  int tile_number;
  int errors;
  longint cycle;
  longint deadline;
  int refills;
  int loads;
  int stores;
  int block_reads;
  int block_writes;
  longint last_message;

  initial begin
    cycle = 0;
    deadline = 100000;
    errors = 0;
    refills = 0;
    loads = 0;
    stores = 0;
    block_reads = 0;
    block_writes = 0;
    last_message = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > deadline) begin
      $display("ERROR watchdog: run %s passed cycle %0d", test_name, deadline);
      errors++;
      finish_run();
    end
  end

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic logic [31:0] header(input logic [1:0] kind, input logic [3:0] operation,
                                         input int length, input int parameter_value);
    logic [31:0] word;
    word = '0;
    word[HDR_KIND_MSB:HDR_KIND_LSB] = kind;
    word[HDR_X_MSB:HDR_X_LSB] = tile_x;
    word[HDR_Y] = tile_y;
    word[HDR_SRC_MSB:HDR_SRC_LSB] = 4'(tile_number);
    word[HDR_OP_MSB:HDR_OP_LSB] = operation;
    word[HDR_LEN_MSB:HDR_LEN_LSB] = 5'(length);
    word[HDR_PARAM_MSB:HDR_PARAM_LSB] = 14'(parameter_value);
    return word;
  endfunction

  task automatic link_send(input int link, input logic [31:0] word);
    case (link)
      0: u_n_sn.send(word);
      1: u_n_dn.send(word);
      2: u_e_sn.send(word);
      3: u_e_dn.send(word);
      4: u_s_sn.send(word);
      5: u_s_dn.send(word);
      6: u_w_sn.send(word);
      default: u_w_dn.send(word);
    endcase
  endtask

  task automatic link_expect(input int link, input logic [31:0] word);
    case (link)
      0: u_n_sn.expect_word(word, '1);
      1: u_n_dn.expect_word(word, '1);
      2: u_e_sn.expect_word(word, '1);
      3: u_e_dn.expect_word(word, '1);
      4: u_s_sn.expect_word(word, '1);
      5: u_s_dn.expect_word(word, '1);
      6: u_w_sn.expect_word(word, '1);
      default: u_w_dn.expect_word(word, '1);
    endcase
  endtask

  function automatic int static_pending();
    return u_n_sn.pending_sends() + u_n_sn.pending_expects() + u_e_sn.pending_sends() +
           u_e_sn.pending_expects() + u_s_sn.pending_sends() + u_s_sn.pending_expects() +
           u_w_sn.pending_sends() + u_w_sn.pending_expects();
  endfunction

  function automatic int link_errors();
    return u_n_sn.errors + u_n_dn.errors + u_e_sn.errors + u_e_dn.errors + u_s_sn.errors +
           u_s_dn.errors + u_w_sn.errors + u_w_dn.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = errors + link_errors();
    $display("run %s: %0d refills, %0d loads, %0d stores, %0d block reads, %0d block writes",
             test_name, refills, loads, stores, block_reads, block_writes);
    $display("links n_sn e_sn s_sn w_sn: sent %0d %0d %0d %0d, received %0d %0d %0d %0d", u_n_sn.sent_total,
             u_e_sn.sent_total, u_s_sn.sent_total, u_w_sn.sent_total, u_n_sn.received_total,
             u_e_sn.received_total, u_s_sn.received_total, u_w_sn.received_total);
    $display("run %s: %0d errors at cycle %0d", test_name, total, cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Memory side of the N dynamic link
  task automatic next_word(output logic [31:0] word);
    while (u_n_dn.unlisted_count() == 0) begin
      @(posedge clk);
    end
    word = u_n_dn.take_unlisted();
    last_message = cycle;
  endtask

  function automatic int bank_word(input logic [31:0] address);
    if (address[BANK_MSB:BANK_LSB] !== 3'(tile_number) || address[31:14] !== '0) begin
      $display("ERROR message at N for data address %08h, not in bank %0d", address, tile_number);
      errors++;
    end
    return int'(address[BANK_WORD_MSB:BANK_WORD_LSB]);
  endfunction

  task automatic serve_messages();
    logic [31:0] head;
    logic [31:0] payload [32];
    logic [31:0] word;
    logic [3:0] operation;
    int length;
    int count;
    int index;
    forever begin
      next_word(head);
      length = int'(head[HDR_LEN_MSB:HDR_LEN_LSB]);
      for (int i = 0; i < length; i++) begin
        next_word(payload[i]);
      end
      operation = head[HDR_OP_MSB:HDR_OP_LSB];
      if (head[HDR_KIND_MSB:HDR_KIND_LSB] !== DEST_BANK || head[HDR_X_MSB:HDR_X_LSB] !== tile_x ||
          head[HDR_Y] !== tile_y || head[HDR_SRC_MSB:HDR_SRC_LSB] !== 4'(tile_number)) begin
        $display("ERROR header %08h at N is not a request from this tile to its bank", head);
        errors++;
      end
      repeat (REPLY_LATENCY) @(posedge clk);
      case (operation)
        OP_REFILL: begin
          count = int'(head[12:8]);
          refills++;
          if (length != 1 || count != STORE_DEPTH || payload[0] % STORE_DEPTH != 0) begin
            $display("ERROR refill header %08h of block %0d", head, payload[0]);
            errors++;
          end
          u_n_dn.send(header(DEST_TILE, OP_REFILL_DATA, count, int'(head[13:0])));
          for (int i = 0; i < count; i++) begin
            u_n_dn.send(code[(int'(payload[0]) + i) % CODE_WORDS]);
          end
        end
        OP_LOAD: begin
          loads++;
          index = bank_word(payload[0]);
          u_n_dn.send(header(DEST_TILE, OP_LOAD_REPLY, 1, 0));
          u_n_dn.send(bank[index]);
        end
        OP_STORE: begin
          stores++;
          index = bank_word(payload[0]);
          word = bank[index];
          for (int b = 0; b < 4; b++) begin
            if (head[b]) begin
              word[8 * b +: 8] = payload[1][8 * b +: 8];
            end
          end
          bank[index] = word;
          u_n_dn.send(header(DEST_TILE, OP_STORE_ACK, 0, 0));
        end
        OP_BLOCK_READ: begin
          block_reads++;
          count = int'(head[2:0]) + 1;
          index = bank_word(payload[0]);
          u_n_dn.send(header(DEST_TILE, OP_BLOCK_DATA, count, count - 1));
          for (int i = 0; i < count; i++) begin
            u_n_dn.send(bank[(index + i) % BANK_WORDS]);
          end
        end
        OP_BLOCK_WRITE: begin
          block_writes++;
          count = int'(head[2:0]) + 1;
          if (length != count + 1) begin
            $display("ERROR block write of %0d words carries %0d payload words", count, length);
            errors++;
          end
          index = bank_word(payload[0]);
          for (int i = 0; i < count; i++) begin
            bank[(index + i) % BANK_WORDS] = payload[i + 1];
          end
          u_n_dn.send(header(DEST_TILE, OP_BLOCK_DONE, 0, count - 1));
        end
        default: begin
          $display("ERROR unexpected operation %0d in header %08h", operation, head);
          errors++;
        end
      endcase
    end
  endtask

  // Dynamic messages through the tile to the other row, all leaving by S
  function automatic logic [31:0] passing(input int length, input int tag);
    logic [31:0] word;
    word = '0;
    word[HDR_KIND_MSB:HDR_KIND_LSB] = DEST_TILE;
    word[HDR_X_MSB:HDR_X_LSB] = tile_x;
    word[HDR_Y] = ~tile_y;
    word[HDR_SRC_MSB:HDR_SRC_LSB] = 4'((tile_number + 1) % 8);
    word[HDR_OP_MSB:HDR_OP_LSB] = length == 0 ? OP_STORE_ACK : OP_BLOCK_DATA;
    word[HDR_LEN_MSB:HDR_LEN_LSB] = 5'(length);
    word[HDR_PARAM_MSB:HDR_PARAM_LSB] = 14'(tag);
    return word;
  endfunction

  // S output arbitration, with the bench's S receiver holding its credits. A
  // three-word message from W takes S, and a header from E waits behind it
  // while the rest of the message is still to come. It goes next, since the
  // grant to W leaves E first, and spends the last credit. Two headers then
  // queue on each of W and E, and leave in turn from W once credits return.
  task automatic router_order();
    logic [31:0] filler [3];
    logic [31:0] east [2];
    logic [31:0] west [2];
    int waited;

    filler[0] = passing(2, 14'h0F0);
    filler[1] = 32'hF111_0001;
    filler[2] = 32'hF111_0002;
    east[0] = passing(0, 14'h0E1);
    east[1] = passing(0, 14'h0E2);
    west[0] = passing(0, 14'h0A1);
    west[1] = passing(0, 14'h0A2);
    u_s_dn.pop_wait = 1000000;

    u_w_dn.send(filler[0]);
    repeat (12) @(posedge clk);
    u_e_dn.send(passing(0, 14'h0E0));
    repeat (12) @(posedge clk);
    u_w_dn.send(filler[1]);
    u_w_dn.send(filler[2]);
    u_w_dn.send(west[0]);
    u_w_dn.send(west[1]);
    u_e_dn.send(east[0]);
    u_e_dn.send(east[1]);
    repeat (24) @(posedge clk);

    foreach (filler[i]) u_s_dn.expect_word(filler[i], '1);
    u_s_dn.expect_word(passing(0, 14'h0E0), '1);
    u_s_dn.expect_word(west[0], '1);
    u_s_dn.expect_word(east[0], '1);
    u_s_dn.expect_word(west[1], '1);
    u_s_dn.expect_word(east[1], '1);
    u_s_dn.pop_wait = 0;
    waited = 0;
    while (u_s_dn.pending_expects() != 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 200) begin
      $display("ERROR S dynamic output gave %0d of 8 words", 8 - u_s_dn.pending_expects());
      errors++;
    end
  endtask

  task automatic control(input logic [3:0] register, input logic [31:0] value);
    u_n_dn.send(header(DEST_TILE, OP_CONTROL, 1, int'(register)));
    u_n_dn.send(value);
  endtask

  initial begin : main
    int count;
    int waited;
    logic [31:0] word;

    rst_n = 1'b0;
    tile_x = 2'd0;
    tile_y = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "alu";
    end
    folder = {"tests/cases/tile/", test_name};
    $display("run %s from %s, clk %0.3f ns", test_name, folder, period_ns);
    if (!file_exists({folder, "/params.hex"})) begin
      $display("ERROR no vectors for run %s", test_name);
      errors++;
      finish_run();
    end

    // images and parameters
    foreach (code[i]) code[i] = '0;
    foreach (bank[i]) bank[i] = '0;
    foreach (expect_words[i]) expect_words[i] = END_ACCESS;
    foreach (edge_in_words[i]) edge_in_words[i] = END_EDGE;
    foreach (edge_out_words[i]) edge_out_words[i] = END_EDGE;
    foreach (params[i]) params[i] = '0;
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/code.hex"}, code);
    $readmemh({folder, "/bank.hex"}, bank);
    $readmemh({folder, "/expect.hex"}, expect_words);
    if (file_exists({folder, "/edge_in.hex"})) $readmemh({folder, "/edge_in.hex"}, edge_in_words);
    if (file_exists({folder, "/edge_out.hex"})) $readmemh({folder, "/edge_out.hex"}, edge_out_words);
    tile_number = int'(params[1]);
    tile_x = 2'(tile_number % 4);
    tile_y = 1'(tile_number / 4);
    u_n_dn.keep_unlisted = 1'b1;

    // reset, held past the 8 cycles the gated units need
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    if (ctl_running !== 1'b0 || ctl_fault !== 1'b0) begin
      $display("ERROR after reset ctl_running %b ctl_fault %b", ctl_running, ctl_fault);
      errors++;
    end
    fork
      serve_messages();
    join_none

    if (params[6] != 0) begin
      router_order();
    end

    // static words
    for (int i = 0; i < EDGE_MAX && edge_in_words[i] !== END_EDGE; i++) begin
      link_send(int'(edge_in_words[i][39:32]), edge_in_words[i][31:0]);
    end
    for (int i = 0; i < EDGE_MAX && edge_out_words[i] !== END_EDGE; i++) begin
      link_expect(int'(edge_out_words[i][39:32]), edge_out_words[i][31:0]);
    end

    // start the router, if it has a program, then the core
    deadline = cycle + longint'(params[0]);
    if (params[3] != 32'hFFFF_FFFF) begin
      control(CTL_ROUTER_PC, params[3]);
      control(CTL_ROUTER_RUN, 32'd1);
    end
    control(CTL_CORE_PC, params[2]);
    control(CTL_CORE_RUN, 32'd1);
    waited = 0;
    while (ctl_running !== 1'b1 && ctl_fault !== 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 200) begin
      $display("ERROR core not running 200 cycles after CORE_RUN");
      errors++;
    end

    // run until the core stops and the links go quiet
    while (ctl_running === 1'b1) begin
      @(posedge clk);
    end
    $display("core stopped at cycle %0d, fault %b", cycle, ctl_fault);
    if (ctl_fault !== 1'(params[4])) begin
      $display("ERROR ctl_fault %b, expected %0d", ctl_fault, params[4]);
      errors++;
    end
    while (cycle < last_message + QUIET_CYCLES || u_n_dn.pending_sends() != 0 || static_pending() != 0) begin
      @(posedge clk);
    end

    // results in the bank
    count = 0;
    for (int i = 0; i < EXPECT_MAX && expect_words[i] !== END_ACCESS; i++) begin
      word = bank[int'(expect_words[i][47:32]) % BANK_WORDS];
      if (word !== expect_words[i][31:0]) begin
        $display("ERROR bank word %0d is %08h, expected %08h", expect_words[i][47:32], word,
                 expect_words[i][31:0]);
        errors++;
      end
      count++;
    end
    $display("checked %0d bank words", count);
    if (params[5] != 0 && refills > int'(params[5])) begin
      $display("ERROR %0d refills, at most %0d expected", refills, params[5]);
      errors++;
    end
    finish_run();
  end

endmodule
