// Self-checking testbench of the array top
`timescale 1ns/1ps
module array_tb;
  import trumpeter_pkg::*;

  localparam int LOAD_MAX = 16384;
  localparam int START_MAX = 256;
  localparam int CHECK_MAX = 4096;
  localparam int FIGURE_MAX = 64;
  localparam int EDGE_MAX = 65536;
  localparam int PARAM_MAX = 64;
  localparam logic [47:0] END_ACCESS = 48'hFFFF_FFFF_FFFF;
  localparam logic [23:0] END_FIGURE = 24'hFF_FFFF;
  localparam logic [39:0] END_EDGE = 40'hFF_FFFF_FFFF;

  // Reset lengths: rst_n covers 8 clk cycles and also reaches the port's rp_clk side
  localparam int RESET_CYCLES = 40;
  localparam int RP_RESET_CYCLES = 4;
  localparam int SETUP_LIMIT = 400000;

  // Bounds of the refill run's figures: a result reaches a neighbor's ALU in at
  // most 4 cycles, and a 16-entry refill takes at most 24
  localparam int HOP_LIMIT = 4;
  localparam int REFILL_OVERHEAD_LIMIT = 8;

  // Pass-through routing instruction (E from W, W from E), looping on itself
  localparam int PASS_WORD = 100;
  localparam logic [31:0] PASS_INSTRUCTION = (32'(SN_W) << 3) | (32'(SN_E) << 9) | (32'(PASS_WORD) << 18);

  // The same routes one word on, in the same store block, written only after a core reset
  localparam int RESTART_WORD = PASS_WORD + 1;
  localparam logic [31:0] RESTART_INSTRUCTION = (32'(SN_W) << 3) | (32'(SN_E) << 9) | (32'(RESTART_WORD) << 18);

  // rp_clk period. A port that has not yet seen a reset of the other side may still finish an
  // access within three rp_clk edges of the reset, as rp_ack may after rp_rst_n falls.
  localparam realtime RP_PERIOD_NS = 9.974;
  localparam realtime RESET_SEEN_NS = 3 * RP_PERIOD_NS;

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

  // rp_clk runs at 9.974 ns, within 1% of 10 ns, so its edges slide across every phase of clk
  initial begin
    rp_clk = 1'b0;
    #0.613;
    forever begin
      #4.987;
      rp_clk = ~rp_clk;
    end
  end

  // Device under test
  logic        rst_n;
  logic        rp_rst_n;
  logic        rp_req;
  logic        rp_we;
  logic [15:0] rp_addr;
  logic [31:0] rp_wdata;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        rp_err;
  logic        scan_en;
  logic        scan_mode;
  logic        bist_mode;
  logic        bist_done;
  logic        bist_fail;
  logic        w0_rst_n;
  logic        w1_rst_n;
  logic        e0_rst_n;
  logic        e1_rst_n;

  logic [31:0] link_in_data [8];
  logic        link_in_valid [8];
  logic        link_in_credit [8];
  logic [31:0] link_out_data [8];
  logic        link_out_valid [8];
  logic        link_out_credit [8];
  logic        link_rst_n [8];
  logic        window;

  array_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rp_clk           (rp_clk),
    .rp_rst_n         (rp_rst_n),
    .rp_req           (rp_req),
    .rp_we            (rp_we),
    .rp_addr          (rp_addr),
    .rp_wdata         (rp_wdata),
    .rp_ack           (rp_ack),
    .rp_rdata         (rp_rdata),
    .rp_err           (rp_err),
    .w0_sn_in_data    (link_in_data[0]),
    .w0_sn_in_valid   (link_in_valid[0]),
    .w0_sn_in_credit  (link_in_credit[0]),
    .w0_sn_out_data   (link_out_data[0]),
    .w0_sn_out_valid  (link_out_valid[0]),
    .w0_sn_out_credit (link_out_credit[0]),
    .w0_dn_in_data    (link_in_data[1]),
    .w0_dn_in_valid   (link_in_valid[1]),
    .w0_dn_in_credit  (link_in_credit[1]),
    .w0_dn_out_data   (link_out_data[1]),
    .w0_dn_out_valid  (link_out_valid[1]),
    .w0_dn_out_credit (link_out_credit[1]),
    .w1_sn_in_data    (link_in_data[2]),
    .w1_sn_in_valid   (link_in_valid[2]),
    .w1_sn_in_credit  (link_in_credit[2]),
    .w1_sn_out_data   (link_out_data[2]),
    .w1_sn_out_valid  (link_out_valid[2]),
    .w1_sn_out_credit (link_out_credit[2]),
    .w1_dn_in_data    (link_in_data[3]),
    .w1_dn_in_valid   (link_in_valid[3]),
    .w1_dn_in_credit  (link_in_credit[3]),
    .w1_dn_out_data   (link_out_data[3]),
    .w1_dn_out_valid  (link_out_valid[3]),
    .w1_dn_out_credit (link_out_credit[3]),
    .e0_sn_in_data    (link_in_data[4]),
    .e0_sn_in_valid   (link_in_valid[4]),
    .e0_sn_in_credit  (link_in_credit[4]),
    .e0_sn_out_data   (link_out_data[4]),
    .e0_sn_out_valid  (link_out_valid[4]),
    .e0_sn_out_credit (link_out_credit[4]),
    .e0_dn_in_data    (link_in_data[5]),
    .e0_dn_in_valid   (link_in_valid[5]),
    .e0_dn_in_credit  (link_in_credit[5]),
    .e0_dn_out_data   (link_out_data[5]),
    .e0_dn_out_valid  (link_out_valid[5]),
    .e0_dn_out_credit (link_out_credit[5]),
    .e1_sn_in_data    (link_in_data[6]),
    .e1_sn_in_valid   (link_in_valid[6]),
    .e1_sn_in_credit  (link_in_credit[6]),
    .e1_sn_out_data   (link_out_data[6]),
    .e1_sn_out_valid  (link_out_valid[6]),
    .e1_sn_out_credit (link_out_credit[6]),
    .e1_dn_in_data    (link_in_data[7]),
    .e1_dn_in_valid   (link_in_valid[7]),
    .e1_dn_in_credit  (link_in_credit[7]),
    .e1_dn_out_data   (link_out_data[7]),
    .e1_dn_out_valid  (link_out_valid[7]),
    .e1_dn_out_credit (link_out_credit[7]),
    .w0_rst_n         (w0_rst_n),
    .w1_rst_n         (w1_rst_n),
    .e0_rst_n         (e0_rst_n),
    .e1_rst_n         (e1_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          ('0),
    .scan_out         (),
    .bist_mode        (bist_mode),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // Outside link logic, reset by the array's link resets
  assign link_rst_n[0] = w0_rst_n;
  assign link_rst_n[1] = w0_rst_n;
  assign link_rst_n[2] = w1_rst_n;
  assign link_rst_n[3] = w1_rst_n;
  assign link_rst_n[4] = e0_rst_n;
  assign link_rst_n[5] = e0_rst_n;
  assign link_rst_n[6] = e1_rst_n;
  assign link_rst_n[7] = e1_rst_n;

  edge_link u_w0_sn (
    .clk(clk), .link_rst_n(link_rst_n[0]), .link_number(4'd0), .window(window),
    .in_data(link_in_data[0]), .in_valid(link_in_valid[0]), .in_credit(link_in_credit[0]),
    .out_data(link_out_data[0]), .out_valid(link_out_valid[0]), .out_credit(link_out_credit[0])
  );
  edge_link u_w0_dn (
    .clk(clk), .link_rst_n(link_rst_n[1]), .link_number(4'd1), .window(window),
    .in_data(link_in_data[1]), .in_valid(link_in_valid[1]), .in_credit(link_in_credit[1]),
    .out_data(link_out_data[1]), .out_valid(link_out_valid[1]), .out_credit(link_out_credit[1])
  );
  edge_link u_w1_sn (
    .clk(clk), .link_rst_n(link_rst_n[2]), .link_number(4'd2), .window(window),
    .in_data(link_in_data[2]), .in_valid(link_in_valid[2]), .in_credit(link_in_credit[2]),
    .out_data(link_out_data[2]), .out_valid(link_out_valid[2]), .out_credit(link_out_credit[2])
  );
  edge_link u_w1_dn (
    .clk(clk), .link_rst_n(link_rst_n[3]), .link_number(4'd3), .window(window),
    .in_data(link_in_data[3]), .in_valid(link_in_valid[3]), .in_credit(link_in_credit[3]),
    .out_data(link_out_data[3]), .out_valid(link_out_valid[3]), .out_credit(link_out_credit[3])
  );
  edge_link u_e0_sn (
    .clk(clk), .link_rst_n(link_rst_n[4]), .link_number(4'd4), .window(window),
    .in_data(link_in_data[4]), .in_valid(link_in_valid[4]), .in_credit(link_in_credit[4]),
    .out_data(link_out_data[4]), .out_valid(link_out_valid[4]), .out_credit(link_out_credit[4])
  );
  edge_link u_e0_dn (
    .clk(clk), .link_rst_n(link_rst_n[5]), .link_number(4'd5), .window(window),
    .in_data(link_in_data[5]), .in_valid(link_in_valid[5]), .in_credit(link_in_credit[5]),
    .out_data(link_out_data[5]), .out_valid(link_out_valid[5]), .out_credit(link_out_credit[5])
  );
  edge_link u_e1_sn (
    .clk(clk), .link_rst_n(link_rst_n[6]), .link_number(4'd6), .window(window),
    .in_data(link_in_data[6]), .in_valid(link_in_valid[6]), .in_credit(link_in_credit[6]),
    .out_data(link_out_data[6]), .out_valid(link_out_valid[6]), .out_credit(link_out_credit[6])
  );
  edge_link u_e1_dn (
    .clk(clk), .link_rst_n(link_rst_n[7]), .link_number(4'd7), .window(window),
    .in_data(link_in_data[7]), .in_valid(link_in_valid[7]), .in_credit(link_in_credit[7]),
    .out_data(link_out_data[7]), .out_valid(link_out_valid[7]), .out_credit(link_out_credit[7])
  );

  reg_port_host host (
    .rp_clk(rp_clk), .rp_rst_n(rp_rst_n), .rp_req(rp_req), .rp_we(rp_we), .rp_addr(rp_addr),
    .rp_wdata(rp_wdata), .rp_ack(rp_ack), .rp_rdata(rp_rdata), .rp_err(rp_err)
  );

  // Cycle count and watchdog
  longint cycle;
  longint deadline;
  int errors;
  string test_name;

  initial begin
    cycle = 0;
    deadline = SETUP_LIMIT;
    errors = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > deadline) begin
      $display("ERROR watchdog: run %s passed cycle %0d", test_name, deadline);
      errors = errors + 1;
      finish_run();
    end
  end

  // Link access by number: 0 w0_sn, 1 w0_dn, 2 w1_sn, 3 w1_dn, 4 e0_sn, 5 e0_dn, 6 e1_sn, 7 e1_dn
  task automatic link_send(input int link, input logic [31:0] word);
    case (link)
      0: u_w0_sn.send(word);
      1: u_w0_dn.send(word);
      2: u_w1_sn.send(word);
      3: u_w1_dn.send(word);
      4: u_e0_sn.send(word);
      5: u_e0_dn.send(word);
      6: u_e1_sn.send(word);
      default: u_e1_dn.send(word);
    endcase
  endtask

  task automatic link_expect(input int link, input logic [31:0] word, input logic [31:0] mask);
    case (link)
      0: u_w0_sn.expect_word(word, mask);
      1: u_w0_dn.expect_word(word, mask);
      2: u_w1_sn.expect_word(word, mask);
      3: u_w1_dn.expect_word(word, mask);
      4: u_e0_sn.expect_word(word, mask);
      5: u_e0_dn.expect_word(word, mask);
      6: u_e1_sn.expect_word(word, mask);
      default: u_e1_dn.expect_word(word, mask);
    endcase
  endtask

  function automatic int link_pending_sends(input int link);
    case (link)
      0: return u_w0_sn.pending_sends();
      1: return u_w0_dn.pending_sends();
      2: return u_w1_sn.pending_sends();
      3: return u_w1_dn.pending_sends();
      4: return u_e0_sn.pending_sends();
      5: return u_e0_dn.pending_sends();
      6: return u_e1_sn.pending_sends();
      default: return u_e1_dn.pending_sends();
    endcase
  endfunction

  function automatic int link_pending_expects(input int link);
    case (link)
      0: return u_w0_sn.pending_expects();
      1: return u_w0_dn.pending_expects();
      2: return u_w1_sn.pending_expects();
      3: return u_w1_dn.pending_expects();
      4: return u_e0_sn.pending_expects();
      5: return u_e0_dn.pending_expects();
      6: return u_e1_sn.pending_expects();
      default: return u_e1_dn.pending_expects();
    endcase
  endfunction

  function automatic int link_sent_window(input int link);
    case (link)
      0: return u_w0_sn.sent_window;
      1: return u_w0_dn.sent_window;
      2: return u_w1_sn.sent_window;
      3: return u_w1_dn.sent_window;
      4: return u_e0_sn.sent_window;
      5: return u_e0_dn.sent_window;
      6: return u_e1_sn.sent_window;
      default: return u_e1_dn.sent_window;
    endcase
  endfunction

  function automatic int link_received_window(input int link);
    case (link)
      0: return u_w0_sn.received_window;
      1: return u_w0_dn.received_window;
      2: return u_w1_sn.received_window;
      3: return u_w1_dn.received_window;
      4: return u_e0_sn.received_window;
      5: return u_e0_dn.received_window;
      6: return u_e1_sn.received_window;
      default: return u_e1_dn.received_window;
    endcase
  endfunction

  task automatic flush_links();
    u_w0_sn.flush();
    u_w0_dn.flush();
    u_w1_sn.flush();
    u_w1_dn.flush();
    u_e0_sn.flush();
    u_e0_dn.flush();
    u_e1_sn.flush();
    u_e1_dn.flush();
  endtask

  task automatic hold_receivers(input bit hold);
    int gap;
    gap = hold ? 1000000 : 0;
    u_w0_sn.pop_gap = gap;
    u_w0_dn.pop_gap = gap;
    u_w1_sn.pop_gap = gap;
    u_w1_dn.pop_gap = gap;
    u_e0_sn.pop_gap = gap;
    u_e0_dn.pop_gap = gap;
    u_e1_sn.pop_gap = gap;
    u_e1_dn.pop_gap = gap;
  endtask

  task automatic wait_link_resets(input logic level);
    int waited;
    waited = 0;
    while ((w0_rst_n !== level || w1_rst_n !== level || e0_rst_n !== level || e1_rst_n !== level) &&
           waited < 64) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 64) begin
      $display("ERROR link resets not %b 64 cycles after rst_n changed", level);
      errors++;
    end
  endtask

  task automatic link_allow_extra(input int link, input bit allow);
    case (link)
      0: u_w0_sn.extra_allowed = allow;
      1: u_w0_dn.extra_allowed = allow;
      2: u_w1_sn.extra_allowed = allow;
      3: u_w1_dn.extra_allowed = allow;
      4: u_e0_sn.extra_allowed = allow;
      5: u_e0_dn.extra_allowed = allow;
      6: u_e1_sn.extra_allowed = allow;
      default: u_e1_dn.extra_allowed = allow;
    endcase
  endtask

  task automatic clear_windows();
    u_w0_sn.clear_window();
    u_w0_dn.clear_window();
    u_w1_sn.clear_window();
    u_w1_dn.clear_window();
    u_e0_sn.clear_window();
    u_e0_dn.clear_window();
    u_e1_sn.clear_window();
    u_e1_dn.clear_window();
  endtask

  function automatic int link_errors();
    return u_w0_sn.errors + u_w0_dn.errors + u_w1_sn.errors + u_w1_dn.errors + u_e0_sn.errors +
           u_e0_dn.errors + u_e1_sn.errors + u_e1_dn.errors;
  endfunction

  function automatic bit links_drained();
    for (int link = 0; link < 8; link++) begin
      if (link_pending_sends(link) != 0 || link_pending_expects(link) != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Addresses
  function automatic logic [15:0] data_rp_address(input int bank, input int word);
    return 16'(bank * 512 + word);
  endfunction

  function automatic logic [31:0] data_byte_address(input int bank, input int word);
    return 32'(bank * 2048 + word * 4);
  endfunction

  function automatic logic [15:0] code_rp_address(input int row, input int word);
    return 16'(32'h1000 + row * 1024 + word);
  endfunction

  function automatic logic [15:0] control_address(input int tile, input logic [3:0] register);
    return 16'(32'h2000 + tile * 16 + int'(register));
  endfunction

  function automatic logic [15:0] stream_address(input int bank, input int register);
    return 16'(32'h3000 + bank * 16 + register);
  endfunction

  function automatic logic [31:0] data_pattern(input int bank, input int word);
    return {8'hA5 ^ 8'(word), 8'(bank), 16'(word * 40503)};
  endfunction

  function automatic logic [31:0] header(input logic [1:0] kind, input int column, input int row,
                                         input int source, input logic [3:0] operation,
                                         input int length, input int parameter_value);
    logic [31:0] word;
    word = '0;
    word[HDR_KIND_MSB:HDR_KIND_LSB] = kind;
    word[HDR_X_MSB:HDR_X_LSB] = 2'(column);
    word[HDR_Y] = 1'(row);
    word[HDR_SRC_MSB:HDR_SRC_LSB] = 4'(source);
    word[HDR_OP_MSB:HDR_OP_LSB] = operation;
    word[HDR_LEN_MSB:HDR_LEN_LSB] = 5'(length);
    word[HDR_PARAM_MSB:HDR_PARAM_LSB] = 14'(parameter_value);
    return word;
  endfunction

  // Dynamic edge links: requester number and the reply's destination
  function automatic int edge_source(input int link);
    case (link)
      1: return int'(SRC_W0);
      3: return int'(SRC_W1);
      5: return int'(SRC_E0);
      default: return int'(SRC_E1);
    endcase
  endfunction

  // Replies name their bank as source, and the edge's column
  function automatic logic [31:0] edge_reply(input int link, input int bank, input logic [3:0] operation,
                                             input int length, input int parameter_value);
    if (link < 4) begin
      return header(DEST_WEST, 0, (link % 4) / 2, bank, operation, length, parameter_value);
    end
    return header(DEST_EAST, 3, (link % 4) / 2, bank, operation, length, parameter_value);
  endfunction

  // Reset of both domains at the start
  task automatic apply_reset();
    int waited;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.37;
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    waited = 0;
    while ((w0_rst_n !== 1'b1 || w1_rst_n !== 1'b1 || e0_rst_n !== 1'b1 || e1_rst_n !== 1'b1) &&
           waited < 64) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 64) begin
      $display("ERROR link resets still low 64 cycles after rst_n rose");
      errors++;
    end
    repeat (4) @(posedge rp_clk);
    host.armed = 1'b1;
  endtask

  // Verdict
  task automatic finish_run();
    int total;
    total = errors + host.errors + link_errors();
    $display("links: sent %0d %0d %0d %0d %0d %0d %0d %0d, received %0d %0d %0d %0d %0d %0d %0d %0d",
             u_w0_sn.sent_total, u_w0_dn.sent_total, u_w1_sn.sent_total, u_w1_dn.sent_total,
             u_e0_sn.sent_total, u_e0_dn.sent_total, u_e1_sn.sent_total, u_e1_dn.sent_total,
             u_w0_sn.received_total, u_w0_dn.received_total, u_w1_sn.received_total,
             u_w1_dn.received_total, u_e0_sn.received_total, u_e0_dn.received_total,
             u_e1_sn.received_total, u_e1_dn.received_total);
    $display("run %s: %0d errors, %0d register port accesses, cycle %0d", test_name, total,
             host.accesses, cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic wait_links_drained(input int limit);
    int waited;
    waited = 0;
    while (!links_drained() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!links_drained()) begin
      $display("ERROR edge links not drained after %0d cycles", limit);
      for (int link = 0; link < 8; link++) begin
        $display("  link %0d: %0d words to send, %0d expected words missing", link,
                 link_pending_sends(link), link_pending_expects(link));
      end
      errors++;
    end
  endtask

  task automatic wait_status(input logic [31:0] expected, input int polls);
    logic [31:0] status;
    int poll;
    poll = 0;
    do begin
      host.read(16'h4000, status);
      poll++;
    end while (status !== expected && poll < polls);
    if (status !== expected) begin
      $display("ERROR tile status %08h, expected %08h", status, expected);
      errors++;
    end
  endtask

  // Pass-through routes in every tile, so the static edge links cross each row
  task automatic start_pass_through();
    host.write(code_rp_address(0, PASS_WORD), PASS_INSTRUCTION);
    host.write(code_rp_address(1, PASS_WORD), PASS_INSTRUCTION);
    for (int tile = 0; tile < TILES; tile++) begin
      host.write(control_address(tile, CTL_ROUTER_PC), PASS_WORD);
      host.write(control_address(tile, CTL_ROUTER_RUN), 32'd1);
    end
  endtask

  // Static words enter one edge and leave the far edge of the same row
  function automatic int far_link(input int link);
    return (link + 4) % 8;
  endfunction

  bit traffic_on;
  int static_sequence [8];

  task automatic static_feeder(input int link);
    logic [31:0] word;
    while (traffic_on) begin
      if (link_pending_sends(link) < 4) begin
        word = {4'(link), 28'(static_sequence[link])};
        static_sequence[link]++;
        link_expect(far_link(link), word, '1);
        link_send(link, word);
      end
      @(posedge clk);
    end
  endtask

  // A DMA block on a dynamic edge link: one load at a time, reply checked
  int dma_loads [8];

  task automatic dma_agent(input int link);
    int bank;
    int word;
    int waited;
    while (traffic_on) begin
      bank = (dma_loads[link] * 3 + link) % 8;
      word = (dma_loads[link] * 5 + link) % 16;
      link_expect(link, edge_reply(link, bank, OP_LOAD_REPLY, 1, 0), '1);
      link_expect(link, data_pattern(bank, word), '1);
      link_send(link, header(DEST_BANK, bank % 4, bank / 4, edge_source(link), OP_LOAD, 1, 0));
      link_send(link, data_byte_address(bank, word));
      waited = 0;
      while (traffic_on && link_pending_expects(link) != 0 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (traffic_on && waited == 400) begin
        $display("ERROR link %0d: no reply to load of bank %0d word %0d", link, bank, word);
        errors++;
        traffic_on = 1'b0;
      end
      dma_loads[link]++;
    end
  endtask

  task automatic preset_data();
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 16; word++) begin
        host.write(data_rp_address(bank, word), data_pattern(bank, word));
      end
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      static_feeder(0);
      static_feeder(2);
      static_feeder(4);
      static_feeder(6);
      dma_agent(1);
      dma_agent(3);
      dma_agent(5);
      dma_agent(7);
    join_none
  endtask

  // Cycle counter check: a block of code at CYCLE_WORD + 16 * column, and a
  // result word of bank 0 for each tile from CYCLE_RESULT_WORD on
  localparam int CYCLE_WORD = 128;
  localparam int CYCLE_RESULT_WORD = 64;
  localparam logic [31:0] READ_CYCLE = 32'hC000_22F3;
  localparam logic [31:0] FENCE = 32'h0FF0_000F;
  localparam logic [31:0] ECALL = 32'h0000_0073;
  localparam logic [31:0] SPIN = 32'h0000_006F;

  // sw x5, offset(x0)
  function automatic logic [31:0] store_x5(input int offset);
    logic [11:0] immediate;
    immediate = 12'(offset);
    return {immediate[11:5], 5'd5, 5'd0, 3'b010, immediate[4:0], 7'b0100011};
  endfunction

  // reg_port: every region of the address map
  task automatic run_reg_port();
    logic [31:0] value;
    int entry;
    logic [15:0] unmapped [12] = '{16'h1800, 16'h1BFF, 16'h1FFF, 16'h2080, 16'h2FFF, 16'h3080,
                                   16'h3FFF, 16'h4002, 16'h4FFF, 16'h7FFF, 16'h8000, 16'hFFFF};
    int words [6] = '{0, 1, 2, 3, 510, 511};
    int code_words [6] = '{0, 1, 2, 3, 1022, 1023};

    // data banks, both words of a row written apart
    for (int bank = 0; bank < 8; bank++) begin
      foreach (words[i]) begin
        host.write(data_rp_address(bank, words[i]), data_pattern(bank, words[i]));
      end
    end
    host.write(data_rp_address(3, 0), 32'hFFFF_FFFF);
    host.write(data_rp_address(5, 511), 32'h0000_0000);
    for (int bank = 0; bank < 8; bank++) begin
      foreach (words[i]) begin
        if (bank == 3 && words[i] == 0) begin
          value = 32'hFFFF_FFFF;
        end else if (bank == 5 && words[i] == 511) begin
          value = 32'h0000_0000;
        end else begin
          value = data_pattern(bank, words[i]);
        end
        host.check(data_rp_address(bank, words[i]), value);
      end
    end

    // code banks, four words to a row
    for (int row = 0; row < 2; row++) begin
      foreach (code_words[i]) begin
        host.write(code_rp_address(row, code_words[i]), 32'hC0DE_0000 ^ (row << 12) ^ code_words[i]);
      end
    end
    host.write(code_rp_address(1, 2), 32'h1234_5678);
    for (int row = 0; row < 2; row++) begin
      foreach (code_words[i]) begin
        value = 32'hC0DE_0000 ^ (row << 12) ^ code_words[i];
        if (row == 1 && code_words[i] == 2) begin
          value = 32'h1234_5678;
        end
        host.check(code_rp_address(row, code_words[i]), value);
      end
    end

    // stream engine registers, streams left disabled
    for (int bank = 0; bank < 8; bank++) begin
      host.write(stream_address(bank, 0), 32'(2 * bank + 64));
      host.write(stream_address(bank, 1), 32'(16 + 2 * bank));
      host.write(stream_address(bank, 2), 32'd2);
      host.write(stream_address(bank, 3), 32'(256 + 4 * bank));
      host.write(stream_address(bank, 4), 32'(64 - 2 * bank));
      host.write(stream_address(bank, 5), 32'd0);
    end
    for (int bank = 0; bank < 8; bank++) begin
      host.check(stream_address(bank, 0), 32'(2 * bank + 64));
      host.check(stream_address(bank, 1), 32'(16 + 2 * bank));
      host.check(stream_address(bank, 2), 32'd2);
      host.check(stream_address(bank, 3), 32'(256 + 4 * bank));
      host.check(stream_address(bank, 4), 32'(64 - 2 * bank));
      host.check(stream_address(bank, 5), 32'd0);
      host.check(stream_address(bank, 6), 32'd0);
      host.check(stream_address(bank, 7), 32'd0);
    end

    // status registers after reset
    host.check(16'h4000, 32'd0);
    host.check(16'h4001, 32'd0);

    // tile control: each core started on a jump to itself, then stopped
    host.write(code_rp_address(0, 0), 32'h0000_006F);
    host.write(code_rp_address(1, 0), 32'h0000_006F);
    host.write(code_rp_address(0, 1), 32'h0000_0000);
    host.write(code_rp_address(1, 1), 32'h0000_0000);
    value = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      host.write(control_address(tile, CTL_CORE_PC), 32'd0);
      host.write(control_address(tile, CTL_CORE_RUN), 32'd1);
      value[tile] = 1'b1;
      wait_status(value, 8);
    end
    for (int tile = 0; tile < TILES; tile++) begin
      host.write(control_address(tile, CTL_CORE_RUN), 32'd0);
      value[tile] = 1'b0;
      wait_status(value, 8);
    end

    // an illegal instruction stops the core with its fault bit
    host.write(control_address(5, CTL_CORE_PC), 32'd4);
    host.write(control_address(5, CTL_CORE_RUN), 32'd1);
    wait_status(32'h0000_2000, 8);
    host.write(control_address(2, CTL_ROUTER_PC), PASS_WORD);
    host.write(control_address(2, CTL_ROUTER_RUN), 32'd0);

    // unmapped addresses, and a good access after each
    foreach (unmapped[i]) begin
      host.check_error(1'b0, unmapped[i]);
      host.check_error(1'b1, unmapped[i]);
      host.check(data_rp_address(i % 8, 1), data_pattern(i % 8, 1));
    end

    // accesses the map refuses, leaving the registers as they were
    for (int tile = 0; tile < TILES; tile += 3) begin
      for (int register = 0; register < 4; register++) begin
        host.check_error(1'b0, control_address(tile, 4'(register)));
      end
      host.check_error(1'b1, control_address(tile, 4'd4));
      host.check_error(1'b1, control_address(tile, 4'd15));
    end
    for (int bank = 0; bank < 8; bank += 7) begin
      host.check_error(1'b1, stream_address(bank, 6));
      host.check_error(1'b1, stream_address(bank, 7));
      host.check_error(1'b0, stream_address(bank, 8));
      host.check_error(1'b1, stream_address(bank, 15));
      host.check(stream_address(bank, 6), 32'd0);
      host.check(stream_address(bank, 7), 32'd0);
    end
    host.check_error(1'b1, 16'h4000);
    host.check_error(1'b1, 16'h4001);

    // bit 0 of a base or a length reads as zero
    host.write(stream_address(3, 0), 32'h41);
    host.check(stream_address(3, 0), 32'h40);
    host.write(stream_address(3, 4), 32'h9);
    host.check(stream_address(3, 4), 32'h8);
    host.check(16'h4000, 32'h0000_2000);
    host.check(16'h4001, 32'd0);

    // a start clears the cycle counter: a core spinning in a block is started
    // again at the block's first word, which reads cycle as 1 and stores it
    for (int tile = 0; tile < TILES; tile++) begin
      entry = CYCLE_WORD + 16 * (tile % 4);
      host.write(code_rp_address(tile / 4, entry), READ_CYCLE);
      host.write(code_rp_address(tile / 4, entry + 1), store_x5(4 * (CYCLE_RESULT_WORD + tile)));
      host.write(code_rp_address(tile / 4, entry + 2), FENCE);
      host.write(code_rp_address(tile / 4, entry + 3), ECALL);
      host.write(code_rp_address(tile / 4, entry + 4), SPIN);
    end
    for (int tile = 0; tile < TILES; tile++) begin
      entry = CYCLE_WORD + 16 * (tile % 4);
      host.write(control_address(tile, CTL_CORE_PC), 32'(4 * (entry + 4)));
      host.write(control_address(tile, CTL_CORE_RUN), 32'd1);
      host.write(control_address(tile, CTL_CORE_PC), 32'(4 * entry));
      host.write(control_address(tile, CTL_CORE_RUN), 32'd1);
    end
    wait_status(32'd0, 8);
    for (int tile = 0; tile < TILES; tile++) begin
      host.check(data_rp_address(0, CYCLE_RESULT_WORD + tile), 32'd1);
    end
  endtask

  // reset_core: rst_n alone in mid-traffic
  task automatic run_reset_core();
    logic [31:0] data;
    logic err;
    int result;
    int waited;
    bit access_done;
    realtime fall_time;
    realtime release_time;
    string outcome;
    bit correct;

    preset_data();
    start_pass_through();
    start_traffic();
    repeat (600) @(posedge clk);

    // core reset while a register port read is in flight; the port took it at the next rp_clk edge
    access_done = 1'b0;
    fork
      begin
        host.access(1'b0, data_rp_address(6, 7), '0, data, err, result);
        access_done = 1'b1;
      end
      begin
        wait (rp_req === 1'b1);
        @(posedge rp_clk);
        #(period_ns);
        rst_n = 1'b0;
        traffic_on = 1'b0;
      end
    join_any
    wait (rst_n === 1'b0);
    waited = 0;
    while (w0_rst_n !== 1'b0 || e1_rst_n !== 1'b0) begin
      @(posedge clk);
      waited++;
      if (waited == 16) begin
        $display("ERROR link resets did not follow rst_n");
        errors++;
        break;
      end
    end
    flush_links();

    // the read that overlapped the reset ends with rp_err, while rst_n is still low
    waited = 0;
    while (!access_done && waited < 30) begin
      @(posedge rp_clk);
      waited++;
    end
    if (!access_done) begin
      $display("ERROR read in flight at the core reset not ended 30 rp_clk cycles into the reset");
      errors++;
      wait (access_done);
    end else if (result == 0 && err !== 1'b1) begin
      $display("ERROR read in flight at the core reset ended with rp_err %b, data %08h", err, data);
      errors++;
    end
    repeat (RESET_CYCLES) @(posedge clk);

    // one word on every edge link, queued to leave in the first cycle after the link reset
    for (int link = 0; link < 8; link += 2) begin
      link_send(link, {4'(link), 28'h0FF_0001});
    end
    for (int link = 1; link < 8; link += 2) begin
      link_expect(link, edge_reply(link, link, OP_LOAD_REPLY, 1, 0), '1);
      link_expect(link, data_pattern(link, 9), '1);
      link_send(link, header(DEST_BANK, link % 4, link / 4, edge_source(link), OP_LOAD, 1, 0));
      link_send(link, data_byte_address(link, 9));
    end

    // end the reset just before an rp_clk edge and read in the first rp_clk cycle after it
    @(posedge rp_clk);
    #(9.0);
    rst_n = 1'b1;
    host.check(data_rp_address(6, 7), data_pattern(6, 7));
    for (int link = 0; link < 8; link += 2) begin
      if (link_pending_sends(link) != 0) begin
        $display("ERROR static link %0d: first word after the reset not taken", link);
        errors++;
      end
    end

    // the static words wait in the stopped routers until they run again. The
    // routers start one word on, in the block that they held before the reset,
    // whose new word only a refill after the reset brings in.
    for (int link = 0; link < 8; link += 2) begin
      link_expect(far_link(link), {4'(link), 28'h0FF_0001}, '1);
    end
    host.write(code_rp_address(0, RESTART_WORD), RESTART_INSTRUCTION);
    host.write(code_rp_address(1, RESTART_WORD), RESTART_INSTRUCTION);
    for (int tile = 0; tile < TILES; tile++) begin
      host.write(control_address(tile, CTL_ROUTER_PC), RESTART_WORD);
      host.write(control_address(tile, CTL_ROUTER_RUN), 32'd1);
    end
    wait_links_drained(2000);

    // links backed up at the reset: the receivers stop taking words, so the relays and tiles on
    // the way fill, and none of those words may come out after the reset
    start_traffic();
    repeat (200) @(posedge clk);
    hold_receivers(1'b1);
    repeat (100) @(posedge clk);
    traffic_on = 1'b0;
    rst_n = 1'b0;
    wait_link_resets(1'b0);
    flush_links();
    hold_receivers(1'b0);

    // a write raised while the core side is in reset waits, and is carried out after it
    repeat (6) @(posedge rp_clk);
    fork
      host.access(1'b1, data_rp_address(2, 5), 32'h5E70_0205, data, err, result);
      begin
        repeat (12) @(posedge rp_clk);
        #(3.1);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (result != 0 || err !== 1'b0 || host.ack_time < release_time) begin
      $display("ERROR write raised in the core reset ended with rp_err %b at %0.1f ns, reset ended at %0.1f ns",
               err, host.ack_time, release_time);
      errors++;
    end
    host.check(data_rp_address(2, 5), 32'h5E70_0205);

    // traffic again after the reset
    for (int link = 0; link < 8; link++) begin
      static_sequence[link] = 4096;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      host.write(control_address(tile, CTL_ROUTER_PC), PASS_WORD);
      host.write(control_address(tile, CTL_ROUTER_RUN), 32'd1);
    end
    start_traffic();
    repeat (400) @(posedge clk);
    traffic_on = 1'b0;
    wait_links_drained(2000);

    // the core reset falls at every point of a read's way. Acknowledged before the fall, or
    // before the port can see it: the word, or rp_err. Then in the reset: rp_err. Carried out
    // after it: the word.
    for (int step = 0; step < 24; step++) begin
      fork
        host.access(1'b0, data_rp_address(3, 6), '0, data, err, result);
        begin
          wait (rp_req === 1'b1);
          #(0.7 + 1.9 * step);
          rst_n = 1'b0;
          fall_time = $realtime;
          repeat (RESET_CYCLES) @(posedge clk);
          waited = 0;
          while (host.phase == host.REQUEST && waited < 30) begin
            @(posedge rp_clk);
            waited++;
          end
          rst_n = 1'b1;
          release_time = $realtime;
        end
      join
      correct = err === 1'b0 && data === data_pattern(3, 6);
      if (result != 0) begin
        outcome = "no answer";
      end else if (host.ack_time < fall_time) begin
        outcome = correct ? "" : "before the reset";
      end else if (host.ack_time < fall_time + RESET_SEEN_NS) begin
        outcome = (correct || err === 1'b1) ? "" : "as the reset fell";
      end else if (host.ack_time < release_time) begin
        outcome = (err === 1'b1) ? "" : "in the reset";
      end else begin
        outcome = correct ? "" : "after the reset";
      end
      $display("core reset %0.1f ns into a read: acknowledged %0.1f ns after the fall, rp_err %b, data %08h",
               0.7 + 1.9 * step, host.ack_time - fall_time, err, data);
      if (outcome != "") begin
        $display("ERROR read acknowledged %s gave %08h with rp_err %b", outcome, data, err);
        errors++;
      end
      wait_link_resets(1'b1);
      host.check(data_rp_address(3, 6), data_pattern(3, 6));
    end
    host.check(16'h4000, 32'd0);
  endtask

  // reset_rp: rp_rst_n alone in mid-access, core traffic running on
  task automatic run_reset_rp();
    logic [31:0] data;
    logic err;
    int result;
    bit write_done_clean;
    bit correct;
    logic [31:0] write_value;
    realtime fall_time;
    realtime offsets [6] = '{3.0, 9.0, 14.0, 21.0, 28.0, 36.0};

    preset_data();
    start_pass_through();
    start_traffic();
    repeat (200) @(posedge clk);

    // reads, then writes; the host holds its request through the reset, or drops it with the port
    foreach (offsets[i]) begin
      host.drop_on_reset = (i % 2 == 1);
      write_value = 32'h7700_0000 | i;
      fork
        begin
          if (i < 4) begin
            host.access(1'b0, data_rp_address(1, 10), '0, data, err, result);
          end else begin
            host.access(1'b1, data_rp_address(4, 12), write_value, data, err, result);
          end
        end
        begin
          wait (rp_req === 1'b1);
          #(offsets[i]);
          rp_rst_n = 1'b0;
          fall_time = $realtime;
          repeat (RP_RESET_CYCLES) @(posedge rp_clk);
          #(2.3);
          rp_rst_n = 1'b1;
        end
      join
      $display("port reset %0.1f ns into a %s, request %s: result %0d, acknowledged %0.1f ns after the fall, rp_err %b",
               offsets[i], i < 4 ? "read" : "write", host.drop_on_reset ? "dropped" : "held", result,
               host.ack_time - fall_time, err);

      // acknowledged before the fall: done; as it fell: done or rp_err; held through it: rp_err
      correct = err === 1'b0 && (i >= 4 || data === data_pattern(1, 10));
      if (result == 1 || (result == 0 && host.ack_time < fall_time && !correct) ||
          (result == 0 && host.ack_time < fall_time + RESET_SEEN_NS && !correct && err !== 1'b1) ||
          (result == 0 && host.ack_time >= fall_time + RESET_SEEN_NS && err !== 1'b1)) begin
        $display("ERROR access across the port reset gave %08h with rp_err %b", data, err);
        errors++;
      end
      write_done_clean = (i >= 4 && result == 0 && err === 1'b0);
      host.drop_on_reset = 1'b0;

      // the next access starts in the first rp_clk cycle after the reset, and gets its own answer
      host.check(data_rp_address(2, 11), data_pattern(2, 11));
      if (i >= 4) begin
        host.read(data_rp_address(4, 12), data);
        if (write_done_clean && data !== write_value) begin
          $display("ERROR write acknowledged across the port reset was lost: %08h", data);
          errors++;
        end else if (data !== write_value && data !== data_pattern(4, 12) &&
                     data !== (32'h7700_0000 | (i - 1))) begin
          $display("ERROR write across the port reset left %08h", data);
          errors++;
        end
      end
      repeat (20) @(posedge clk);
    end

    traffic_on = 1'b0;
    wait_links_drained(2000);
    host.check(16'h4000, 32'd0);
  endtask

  // bist_fault: every SRAM whose wrapper name contains the text of +sram_stuck has a stuck bit, as the
  // SRAM models take it, and only their bits of the fail map may be set. The netlists keep these names.
  function automatic bit name_contains(input string name, input string part);
    for (int start = 0; start + part.len() <= name.len(); start++) begin
      if (name.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [9:0] stuck_map();
    string stuck_name;
    logic [9:0] map;
    map = '0;
    if (!$value$plusargs("sram_stuck=%s", stuck_name) || stuck_name.len() == 0) begin
      $display("ERROR run bist_fault needs +sram_stuck=NAME");
      errors++;
      return map;
    end
    for (int bank = 0; bank < 8; bank++) begin
      map[bank] = name_contains($sformatf("g_bank[%0d].u_data_bank", bank), stuck_name);
    end
    for (int row = 0; row < 2; row++) begin
      map[8 + row] = name_contains($sformatf("g_side[%0d].u_code_bank", row), stuck_name);
    end
    if (map == '0) begin
      $display("ERROR +sram_stuck=%s names no SRAM", stuck_name);
      errors++;
    end
    return map;
  endfunction

  // bist: March C- over every SRAM, from the good models or with one stuck bit. The checks after the
  // run read words away from the stuck row.
  task automatic run_bist(input logic [9:0] fail_map);
    int waited;
    logic [31:0] result;
    result = {20'd0, fail_map, fail_map != '0, 1'b1};
    if (bist_done !== 1'b0) begin
      $display("ERROR bist_done is %b before BIST", bist_done);
      errors++;
    end
    host.write(data_rp_address(0, 0), 32'h0BAD_F00D);
    host.write(code_rp_address(1, 7), 32'h0BAD_C0DE);
    // bist_mode rises just after an edge, and bist_done is sampled just after each edge
    @(posedge clk);
    #0.1;
    bist_mode = 1'b1;
    waited = 0;
    while (bist_done !== 1'b1 && waited < 200000) begin
      @(posedge clk);
      #0.1;
      waited++;

      // a store sent while BIST runs waits for the run and is made after it
      if (waited == 10) begin
        link_expect(1, edge_reply(1, 5, OP_STORE_ACK, 0, 0), '1);
        link_send(1, header(DEST_BANK, 1, 1, edge_source(1), OP_STORE, 2, 15));
        link_send(1, data_byte_address(5, 20));
        link_send(1, 32'h5A5A_C3C3);
      end

      // the port refuses bank accesses while BIST owns the SRAMs
      if (waited == 100) begin
        fork
          begin
            host.check_error(1'b0, data_rp_address(6, 3));
            host.check_error(1'b1, code_rp_address(0, 9));
            host.check(16'h4001, 32'd0);
          end
        join_none
      end
    end

    $display("BIST took %0d cycles", waited);
    if (bist_done !== 1'b1) begin
      $display("ERROR BIST not done after %0d cycles", waited);
      errors++;
    end else if (waited != 2567) begin
      $display("ERROR bist_done rose %0d cycles after bist_mode, not 2,567", waited);
      errors++;
    end
    if (bist_fail !== (fail_map != '0)) begin
      $display("ERROR bist_fail %b with fail map %b", bist_fail, fail_map);
      errors++;
    end
    host.check(16'h4001, result);
    @(posedge clk);
    bist_mode <= 1'b0;
    repeat (16) @(posedge clk);

    // the result holds after bist_mode falls, and every SRAM holds zeros
    if (bist_done !== 1'b1 || bist_fail !== (fail_map != '0)) begin
      $display("ERROR after bist_mode fell bist_done %b bist_fail %b", bist_done, bist_fail);
      errors++;
    end
    host.check(16'h4001, result);
    host.check(data_rp_address(0, 0), 32'd0);
    host.check(data_rp_address(6, 3), 32'd0);
    host.check(data_rp_address(7, 511), 32'd0);
    host.check(code_rp_address(1, 7), 32'd0);
    host.check(code_rp_address(0, 9), 32'd0);

    // the store that waited for the run is acknowledged, and its word holds it
    waited = 0;
    while (link_pending_expects(1) != 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 400) begin
      $display("ERROR no STORE_ACK for the store sent during BIST");
      errors++;
    end
    host.check(data_rp_address(5, 20), 32'h5A5A_C3C3);
    host.check(data_rp_address(5, 21), 32'd0);

    // the banks serve the port again
    host.write(data_rp_address(7, 300), 32'h1357_9BDF);
    host.write(code_rp_address(1, 513), 32'h2468_ACE0);
    host.check(data_rp_address(7, 300), 32'h1357_9BDF);
    host.check(code_rp_address(1, 513), 32'h2468_ACE0);
  endtask

  // Runs from vector files
  logic [47:0] load_words [LOAD_MAX];
  logic [47:0] start_words [START_MAX];
  logic [47:0] check_words [CHECK_MAX];
  logic [23:0] figure_words [FIGURE_MAX];
  logic [39:0] edge_in_words [EDGE_MAX];
  logic [39:0] edge_out_words [EDGE_MAX];
  logic [31:0] params [PARAM_MAX];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Vectors come from the reference model
  function automatic string vector_folder(input string name);
    string folder;
    folder = {"tb/data/", name};
    if (file_exists({folder, "/params.hex"})) begin
      return folder;
    end
    return "";
  endfunction

  task automatic run_vectors(input string folder);
    int count;
    bit edge_used_in [8];
    bit edge_used_out [8];
    longint start_cycle;
    longint window_start;
    longint window_length;
    bit measured;
    logic [31:0] status;
    real from_ns;
    real to_ns;
    int link_figure;
    bit have_link_figure;
    int word_figure [FIGURE_MAX];
    logic [31:0] value;

    $display("vectors from %s", folder);
    foreach (load_words[i]) load_words[i] = END_ACCESS;
    foreach (start_words[i]) start_words[i] = END_ACCESS;
    foreach (check_words[i]) check_words[i] = END_ACCESS;
    foreach (figure_words[i]) figure_words[i] = END_FIGURE;
    foreach (edge_in_words[i]) edge_in_words[i] = END_EDGE;
    foreach (edge_out_words[i]) edge_out_words[i] = END_EDGE;
    foreach (params[i]) params[i] = '0;
    $readmemh({folder, "/params.hex"}, params);
    if (file_exists({folder, "/load.hex"})) $readmemh({folder, "/load.hex"}, load_words);
    if (file_exists({folder, "/start.hex"})) $readmemh({folder, "/start.hex"}, start_words);
    if (file_exists({folder, "/check.hex"})) $readmemh({folder, "/check.hex"}, check_words);
    if (file_exists({folder, "/figures.hex"})) $readmemh({folder, "/figures.hex"}, figure_words);
    if (file_exists({folder, "/edge_in.hex"})) $readmemh({folder, "/edge_in.hex"}, edge_in_words);
    if (file_exists({folder, "/edge_out.hex"})) $readmemh({folder, "/edge_out.hex"}, edge_out_words);
    window_start = longint'(params[2]);
    window_length = longint'(params[3]);

    // load
    count = 0;
    for (int i = 0; i < LOAD_MAX && load_words[i] !== END_ACCESS; i++) begin
      host.write(load_words[i][47:32], load_words[i][31:0]);
      count++;
    end
    $display("loaded %0d words by cycle %0d", count, cycle);

    // edge words wait at the links, flow-controlled, until the programs take them
    foreach (edge_used_in[link]) edge_used_in[link] = 1'b0;
    foreach (edge_used_out[link]) edge_used_out[link] = 1'b0;
    for (int i = 0; i < EDGE_MAX && edge_in_words[i] !== END_EDGE; i++) begin
      if (edge_in_words[i][39:32] > 7) begin
        $display("ERROR edge_in line %0d names link %0d", i, edge_in_words[i][39:32]);
        errors++;
      end else begin
        link_send(int'(edge_in_words[i][39:32]), edge_in_words[i][31:0]);
        edge_used_in[edge_in_words[i][39:32]] = 1'b1;
      end
    end
    for (int i = 0; i < EDGE_MAX && edge_out_words[i] !== END_EDGE; i++) begin
      if (edge_out_words[i][39:32] > 7) begin
        $display("ERROR edge_out line %0d names link %0d", i, edge_out_words[i][39:32]);
        errors++;
      end else begin
        link_expect(int'(edge_out_words[i][39:32]), edge_out_words[i][31:0], '1);
        edge_used_out[edge_out_words[i][39:32]] = 1'b1;
      end
    end

    // a streaming run lists only the words it is sure of, so later words on its links pass unchecked
    for (int link = 0; link < 8; link++) begin
      link_allow_extra(link, window_length != 0 && edge_used_out[link]);
    end

    // start
    for (int i = 0; i < START_MAX && start_words[i] !== END_ACCESS; i++) begin
      host.write(start_words[i][47:32], start_words[i][31:0]);
    end
    start_cycle = cycle;
    from_ns = $realtime;
    deadline = cycle + (params[0] != 0 ? longint'(params[0]) : 200000);

    // steady-state window
    measured = (window_length == 0);
    if (window_length != 0) begin
      fork
        begin
          while (cycle < start_cycle + window_start) @(posedge clk);
          clear_windows();
          window <= 1'b1;
          from_ns = $realtime;
          repeat (window_length) @(posedge clk);
          window <= 1'b0;
          to_ns = $realtime;
          measured = 1'b1;
        end
      join_none
    end

    // no register port polling inside the window, which is also the power window
    while (!measured) begin
      @(posedge clk);
    end

    // run until the status and the links are done
    do begin
      host.read(16'h4000, status);
    end while (status !== params[1] || !links_drained() || !measured);
    if (window_length == 0) begin
      to_ns = $realtime;
    end
    $display("run ended at cycle %0d, %0d after start", cycle, cycle - start_cycle);
    $display("FIGURE cycles %0d", cycle - start_cycle);

    // results
    count = 0;
    for (int i = 0; i < CHECK_MAX && check_words[i] !== END_ACCESS; i++) begin
      host.check(check_words[i][47:32], check_words[i][31:0]);
      count++;
    end
    $display("checked %0d words", count);

    // figures from the programs' own words
    have_link_figure = 1'b0;
    link_figure = 0;
    for (int i = 0; i < FIGURE_MAX && figure_words[i] !== END_FIGURE; i++) begin
      host.read(figure_words[i][23:8], value);
      case (figure_words[i][7:0])
        8'h01: begin
          $display("FIGURE hop_latency_cycles %0d", value);
          if (value > HOP_LIMIT) begin
            $display("ERROR hop latency of %0d cycles, at most %0d allowed", value, HOP_LIMIT);
            errors++;
          end
        end
        8'h02: begin
          link_figure = int'(value);
          have_link_figure = 1'b1;
        end
        8'h03: begin
          $display("FIGURE refill_overhead_cycles %0d", value);
          if (value > REFILL_OVERHEAD_LIMIT) begin
            $display("ERROR refill overhead of %0d cycles, at most %0d allowed", value, REFILL_OVERHEAD_LIMIT);
            errors++;
          end
        end
        default: $display("FIGURE figure_%02h %0d", figure_words[i][7:0], value);
      endcase
    end

    // edge windows: the fewest words any driven edge link moved
    if (window_length != 0) begin
      for (int link = 0; link < 8; link++) begin
        int moved;
        if (edge_used_in[link]) begin
          moved = int'(longint'(link_sent_window(link)) * 1000 / window_length);
          $display("window: link %0d took %0d words in", link, link_sent_window(link));
          if (!have_link_figure || moved < link_figure) link_figure = moved;
          have_link_figure = 1'b1;
        end
        if (edge_used_out[link]) begin
          moved = int'(longint'(link_received_window(link)) * 1000 / window_length);
          $display("window: link %0d gave %0d words out", link, link_received_window(link));
          if (!have_link_figure || moved < link_figure) link_figure = moved;
          have_link_figure = 1'b1;
        end
      end
    end
    if (have_link_figure) begin
      $display("FIGURE link_words_per_kcycle %0d", link_figure);
    end
    $display("FIGURE power_from_ns %0d", longint'(from_ns));
    $display("FIGURE power_to_ns %0d", longint'(to_ns));
  endtask

  initial begin : main
    string folder;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    bist_mode = 1'b0;
    window = 1'b0;
    traffic_on = 1'b0;
    foreach (static_sequence[link]) static_sequence[link] = 0;
    foreach (dma_loads[link]) dma_loads[link] = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("run %s, clk %0.3f ns", test_name, period_ns);

    apply_reset();
    case (test_name)
      "reg_port": run_reg_port();
      "reset_core": run_reset_core();
      "reset_rp": run_reset_rp();
      "bist": run_bist('0);
      "bist_fault": run_bist(stuck_map());
      default: begin
        folder = vector_folder(test_name);
        if (folder != "") begin
          run_vectors(folder);
        end else begin
          $display("ERROR no vectors for run %s in tb/data", test_name);
          errors++;
        end
      end
    endcase
    finish_run();
  end

endmodule
