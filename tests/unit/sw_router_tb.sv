// Unit testbench of two static routers joined by one link (A's E to B's W)
module sw_router_tb;

  import trumpeter_pkg::*;

  localparam int A = 0;
  localparam int B = 1;

  logic clk;
  logic rst;

  // Clock and cycle count
  real period_ns = 1.25;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  // Router ports
  logic [1:0]             start;
  logic [1:0]             stop;
  logic [1:0][9:0]        start_pc;
  logic [1:0]             running;
  logic [1:0][9:0]        fetch_addr;
  logic [1:0]             fetch_hit;
  logic [1:0][31:0]       fetch_data;
  logic [1:0]             refill_req;
  logic [1:0][9:0]        refill_addr;
  logic [1:0]             refill_ack;
  logic [1:0][3:0]        rx_valid;
  logic [1:0][3:0][31:0]  rx_data;
  logic [1:0][3:0]        rx_pop;
  logic [1:0][3:0]        tx_ready;
  logic [1:0][3:0]        tx_push;
  logic [1:0][3:0][31:0]  tx_data;
  logic [1:0][1:0]        p_in_valid;
  logic [1:0][1:0][31:0]  p_in_data;
  logic [1:0][1:0]        p_in_pop;
  logic [1:0][1:0]        p_out_push;
  logic [1:0][1:0][31:0]  p_out_data;
  logic [1:0][1:0][2:0]   p_out_free;

  // Link wires at each router edge
  logic [1:0][3:0]        in_valid;
  logic [1:0][3:0][31:0]  in_data;
  logic [1:0][3:0]        in_credit;
  logic [1:0][3:0]        out_valid;
  logic [1:0][3:0][31:0]  out_data;
  logic [1:0][3:0]        out_credit;

  // Bench sources and sinks on the other edges
  logic [1:0][3:0]        source_push;
  logic [1:0][3:0][31:0]  source_word;
  logic [1:0][3:0]        source_ready;
  logic [1:0][3:0]        source_valid;
  logic [1:0][3:0][31:0]  source_data;
  logic [1:0][3:0]        sink_credit;
  logic [1:0][3:0]        sink_valid;
  logic [1:0][3:0][31:0]  sink_data;
  logic [1:0][3:0]        sink_pop;

  function automatic bit joined(input int r, input int d);
    return (r == A && d == 1) || (r == B && d == 3);
  endfunction

  for (genvar r = 0; r < 2; r++) begin : g_tile
    sw_router u_router (
      .clk        (clk),
      .rst        (rst),
      .start      (start[r]),
      .stop       (stop[r]),
      .start_pc   (start_pc[r]),
      .running    (running[r]),
      .fetch_addr (fetch_addr[r]),
      .fetch_hit  (fetch_hit[r]),
      .fetch_data (fetch_data[r]),
      .refill_req (refill_req[r]),
      .refill_addr(refill_addr[r]),
      .refill_ack (refill_ack[r]),
      .rx_valid   (rx_valid[r]),
      .rx_data    (rx_data[r]),
      .rx_pop     (rx_pop[r]),
      .tx_ready   (tx_ready[r]),
      .tx_push    (tx_push[r]),
      .tx_data    (tx_data[r]),
      .p_in_valid (p_in_valid[r]),
      .p_in_data  (p_in_data[r]),
      .p_in_pop   (p_in_pop[r]),
      .p_out_push (p_out_push[r]),
      .p_out_data (p_out_data[r]),
      .p_out_free (p_out_free[r])
    );

    for (genvar d = 0; d < 4; d++) begin : g_edge
      link_rx u_rx (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (in_valid[r][d]),
        .in_data   (in_data[r][d]),
        .in_credit (in_credit[r][d]),
        .head_valid(rx_valid[r][d]),
        .head_data (rx_data[r][d]),
        .pop       (rx_pop[r][d])
      );

      link_tx u_tx (
        .clk       (clk),
        .rst       (rst),
        .out_valid (out_valid[r][d]),
        .out_data  (out_data[r][d]),
        .out_credit(out_credit[r][d]),
        .ready     (tx_ready[r][d]),
        .push      (tx_push[r][d]),
        .data      (tx_data[r][d])
      );

      link_tx u_source (
        .clk       (clk),
        .rst       (rst),
        .out_valid (source_valid[r][d]),
        .out_data  (source_data[r][d]),
        .out_credit(joined(r, d) ? 1'b0 : in_credit[r][d]),
        .ready     (source_ready[r][d]),
        .push      (source_push[r][d]),
        .data      (source_word[r][d])
      );

      link_rx u_sink (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (joined(r, d) ? 1'b0 : out_valid[r][d]),
        .in_data   (out_data[r][d]),
        .in_credit (sink_credit[r][d]),
        .head_valid(sink_valid[r][d]),
        .head_data (sink_data[r][d]),
        .pop       (sink_pop[r][d])
      );
    end
  end

  // The joined link, A's E edge facing B's W edge
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int d = 0; d < 4; d++) begin
        in_valid[r][d] = source_valid[r][d];
        in_data[r][d] = source_data[r][d];
        out_credit[r][d] = sink_credit[r][d];
      end
    end
    in_valid[A][1] = out_valid[B][3];
    in_data[A][1] = out_data[B][3];
    out_credit[A][1] = in_credit[B][3];
    in_valid[B][3] = out_valid[A][1];
    in_data[B][3] = out_data[A][1];
    out_credit[B][3] = in_credit[A][1];
  end

  // Routing stores with one valid block of STORE_DEPTH words each
  logic [31:0] code [2][1024];
  logic [1:0]      block_valid;
  logic [1:0][9:0] block_base;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      fetch_hit[r] = block_valid[r] && fetch_addr[r] >= block_base[r] && fetch_addr[r] < block_base[r] + 10'(STORE_DEPTH);
      fetch_data[r] = code[r][fetch_addr[r]];
    end
  end

  // Refill model, which acknowledges after a few cycles, invalidates the block
  // and writes it one word per cycle
  int refill_count [2];
  int refill_seen [2][$];
  int ack_delay = 3;
  logic [1:0][9:0] refill_block;

  for (genvar r = 0; r < 2; r++) begin : g_refill
    initial begin
      refill_ack[r] = 1'b0;
      forever begin
        @(posedge clk);
        #0.2;
        refill_ack[r] = 1'b0;
        if (refill_req[r] && !rst) begin
          repeat (ack_delay) begin
            @(posedge clk);
            #0.2;
            if (!refill_req[r]) begin
              $display("ERROR cycle %0d: refill_req of router %0d fell before its ack", cycle, r);
              errors++;
            end
          end
          refill_ack[r] = 1'b1;
          refill_count[r]++;
          refill_seen[r].push_back(int'(refill_addr[r]));
          refill_block[r] = refill_addr[r];
          @(posedge clk);
          #0.2;
          refill_ack[r] = 1'b0;
          check(!refill_req[r], "refill_req low after its ack");
          repeat (4) @(posedge clk);
          block_valid[r] = 1'b0;
          block_base[r] = refill_block[r];
          repeat (STORE_DEPTH) @(posedge clk);
          #0.2;
          block_valid[r] = 1'b1;
        end
      end
    end
  end

  // Words to send and words received
  logic [31:0] source_queue [8][$];
  logic [31:0] sink_queue [8][$];
  logic [31:0] p_out_queue [4][$];
  logic [31:0] p_in_queue [4][$];
  int unsigned source_percent [8];
  int unsigned sink_percent [8];
  int unsigned p_out_percent [4];
  int unsigned p_in_percent [4];

  always begin
    @(negedge clk);
    for (int i = 0; i < 8 && !rst; i++) begin
      if (source_push[i / 4][i % 4]) begin
        void'(source_queue[i].pop_front());
      end
      if (sink_pop[i / 4][i % 4] && sink_valid[i / 4][i % 4]) begin
        sink_queue[i].push_back(sink_data[i / 4][i % 4]);
      end
    end
    for (int i = 0; i < 4 && !rst; i++) begin
      if (p_out_push[i / 2][i % 2]) begin
        void'(p_out_queue[i].pop_front());
      end
      if (p_in_pop[i / 2][i % 2]) begin
        p_in_queue[i].push_back(p_in_data[i / 2][i % 2]);
      end
    end
    @(posedge clk);
    #0.2;
    for (int i = 0; i < 8; i++) begin
      source_push[i / 4][i % 4] = !rst && source_ready[i / 4][i % 4] && source_queue[i].size() != 0 && $urandom_range(99) < source_percent[i];
      source_word[i / 4][i % 4] = source_queue[i].size() != 0 ? source_queue[i][0] : 32'h0;
      sink_pop[i / 4][i % 4] = !rst && $urandom_range(99) < sink_percent[i];
    end
    for (int i = 0; i < 4; i++) begin
      p_out_push[i / 2][i % 2] = !rst && p_out_free[i / 2][i % 2] != 0 && p_out_queue[i].size() != 0 && $urandom_range(99) < p_out_percent[i];
      p_out_data[i / 2][i % 2] = p_out_queue[i].size() != 0 ? p_out_queue[i][0] : 32'h0;
      p_in_pop[i / 2][i % 2] = !rst && p_in_valid[i / 2][i % 2] && $urandom_range(99) < p_in_percent[i];
    end
  end

  // Routing instruction from the source of each destination N E S W P0 P1
  function automatic logic [31:0] routes(input logic [2:0] n, e, s, w, p0, p1, input int next, input bit halt = 1'b0);
    return {3'b000, halt, 10'(next), p1, p0, w, s, e, n};
  endfunction

  localparam logic [2:0] X = SN_NONE;

  task automatic next_cycle();
    @(posedge clk);
    #0.3;
  endtask

  task automatic pulse_start(input int r, input int pc);
    start[r] = 1'b1;
    start_pc[r] = 10'(pc);
    next_cycle();
    start[r] = 1'b0;
  endtask

  task automatic pulse_stop(input int r);
    stop[r] = 1'b1;
    next_cycle();
    stop[r] = 1'b0;
  endtask

  task automatic reset_all();
    rst = 1'b1;
    start = '0;
    stop = '0;
    start_pc = '0;
    for (int i = 0; i < 8; i++) begin
      source_queue[i].delete();
      sink_queue[i].delete();
      source_percent[i] = 100;
      sink_percent[i] = 100;
    end
    for (int i = 0; i < 4; i++) begin
      p_out_queue[i].delete();
      p_in_queue[i].delete();
      p_out_percent[i] = 100;
      p_in_percent[i] = 100;
    end
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 1024; i++) begin
        code[r][i] = routes(X, X, X, X, X, X, i, 1'b1);
      end
      block_valid[r] = 1'b1;
      block_base[r] = '0;
      refill_count[r] = 0;
      refill_seen[r].delete();
    end
    repeat (8) next_cycle();
    rst = 1'b0;
    check(!$isunknown({running, refill_req, rx_pop, tx_push, p_in_valid, p_out_free}), "control outputs known after reset");
    next_cycle();
  endtask

  task automatic expect_words(input string what, input logic [31:0] got [$], input logic [31:0] want [$]);
    if (got.size() != want.size()) begin
      $display("ERROR cycle %0d: %s: %0d words, expected %0d", cycle, what, got.size(), want.size());
      errors++;
    end else begin
      for (int k = 0; k < want.size(); k++) begin
        if (got[k] !== want[k]) begin
          $display("ERROR cycle %0d: %s: word %0d is %h, expected %h", cycle, what, k, got[k], want[k]);
          errors++;
          break;
        end
      end
    end
  endtask

  // Queue indices
  function automatic int link(input int r, input int d);
    return 4 * r + d;
  endfunction

  function automatic int port(input int r, input int p);
    return 2 * r + p;
  endfunction

  // Tests
  task automatic test_independent_routes();
    logic [31:0] want [$];
    reset_all();
    // 0: S from N, W from P0. 1: P1 from N, then stop.
    code[A][0] = routes(X, X, SN_N, SN_P0, X, X, 1);
    code[A][1] = routes(X, X, X, X, X, SN_N, 2, 1'b1);
    p_in_percent[port(A, 1)] = 0;
    source_queue[link(A, 0)].push_back(32'hA0000001);
    source_queue[link(A, 0)].push_back(32'hA0000002);
    pulse_start(A, 0);
    repeat (20) next_cycle();
    want = '{32'hA0000001};
    expect_words("independent: N to S fired alone", sink_queue[link(A, 2)], want);
    check(sink_queue[link(A, 3)].size() == 0, "independent: W waits for P0");
    check(!p_in_valid[A][1], "independent: next instruction waits for retirement");
    check(running[A], "independent: still running");
    p_out_queue[port(A, 0)].push_back(32'hB0000001);
    repeat (20) next_cycle();
    want = '{32'hB0000001};
    expect_words("independent: P0 to W", sink_queue[link(A, 3)], want);
    check(p_in_valid[A][1] && p_in_data[A][1] == 32'hA0000002, "independent: second instruction ran");
    check(!running[A], "independent: stop bit");
    want = '{32'hA0000001};
    expect_words("independent: S fired once", sink_queue[link(A, 2)], want);
  endtask

  int multicast_cycle;
  int fire_e_cycle;
  int fire_s_cycle;
  int fire_p0_cycle;

  task automatic test_multicast();
    logic [31:0] want [$];
    reset_all();
    // A fills its E link while B stands still
    code[A][0] = routes(X, SN_N, X, X, X, X, 0);
    // then N to E, S and P0 at once
    code[A][8] = routes(X, SN_N, SN_N, X, SN_N, X, 9);
    code[A][9] = routes(X, X, X, X, X, X, 9, 1'b1);
    code[B][0] = routes(X, X, X, X, SN_W, X, 0);
    p_in_percent[port(A, 0)] = 0;
    for (int k = 0; k < 4; k++) begin
      source_queue[link(A, 0)].push_back(32'hC0000000 + k);
    end
    pulse_start(A, 0);
    repeat (20) next_cycle();
    check(!tx_ready[A][1], "multicast: E link out of credit");
    pulse_start(A, 8);
    source_queue[link(A, 0)].push_back(32'hCAFE0001);
    fire_e_cycle = -1;
    fire_s_cycle = -1;
    fire_p0_cycle = -1;
    repeat (20) next_cycle();
    check(sink_queue[link(A, 2)].size() == 0, "multicast: S waits for E");
    check(!p_in_valid[A][0], "multicast: P0 waits for E");
    check(rx_valid[A][0], "multicast: N word stays");
    check(running[A], "multicast: instruction pending");
    pulse_start(B, 0);
    repeat (20) next_cycle();
    want = '{32'hCAFE0001};
    expect_words("multicast: S", sink_queue[link(A, 2)], want);
    check(p_in_valid[A][0] && p_in_data[A][0] == 32'hCAFE0001, "multicast: P0");
    want = '{32'hC0000000, 32'hC0000001, 32'hC0000002, 32'hC0000003, 32'hCAFE0001};
    expect_words("multicast: E through B", p_in_queue[port(B, 0)], want);
    check(fire_e_cycle >= 0 && fire_e_cycle == fire_s_cycle && fire_e_cycle == fire_p0_cycle, "multicast: one cycle for all destinations");
    check(!running[A], "multicast: stopped after the instruction");
  endtask

  always @(negedge clk) begin
    if (tx_push[A][1] && tx_data[A][1] == 32'hCAFE0001) fire_e_cycle = cycle;
    if (tx_push[A][2] && tx_data[A][2] == 32'hCAFE0001) fire_s_cycle = cycle;
    if (g_tile[A].u_router.u_p0_in.push && g_tile[A].u_router.u_p0_in.push_data == 32'hCAFE0001) fire_p0_cycle = cycle;
  end

  task automatic test_exchange();
    logic [31:0] want_a [$];
    logic [31:0] want_b [$];
    reset_all();
    // Each tile sends P0 across the link and takes the other's word into P0
    code[A][0] = routes(X, SN_P0, X, X, SN_E, X, 0);
    code[B][0] = routes(X, X, X, SN_P0, SN_W, X, 0);
    for (int k = 0; k < 200; k++) begin
      p_out_queue[port(A, 0)].push_back(32'hAA000000 + k);
      p_out_queue[port(B, 0)].push_back(32'hBB000000 + k);
      want_a.push_back(32'hBB000000 + k);
      want_b.push_back(32'hAA000000 + k);
    end
    p_out_percent[port(A, 0)] = 70;
    p_out_percent[port(B, 0)] = 40;
    p_in_percent[port(A, 0)] = 50;
    p_in_percent[port(B, 0)] = 80;
    pulse_start(A, 0);
    pulse_start(B, 0);
    repeat (2000) next_cycle();
    expect_words("exchange: A receives B", p_in_queue[port(A, 0)], want_a);
    expect_words("exchange: B receives A", p_in_queue[port(B, 0)], want_b);
  endtask

  typedef logic [31:0] word_queue_t [$];

  // Destination d of the crossbar test receives one word from each source, in
  // source order
  function automatic word_queue_t crossbar_words(input int d);
    word_queue_t words;
    words = '{};
    for (int source = 0; source < 6; source++) begin
      words.push_back(32'h5A000000 | (d << 8) | source);
    end
    return words;
  endfunction

  task automatic test_crossbar();
    logic [2:0] field [6];
    logic [31:0] word;
    reset_all();
    // Instruction 6d + s moves one word from source s to destination d, over
    // three store blocks. B feeds A's E input from its P0 and empties A's E
    // output into its P1.
    for (int d = 0; d < 6; d++) begin
      for (int k = 0; k < 6; k++) begin
        field[k] = X;
      end
      for (int source = 0; source < 6; source++) begin
        field[d] = 3'(source + 1);
        code[A][6 * d + source] = routes(field[0], field[1], field[2], field[3], field[4], field[5], 6 * d + source + 1, d == 5 && source == 5);
        word = 32'h5A000000 | (d << 8) | source;
        case (source)
          0: source_queue[link(A, 0)].push_back(word);
          1: p_out_queue[port(B, 0)].push_back(word);
          2: source_queue[link(A, 2)].push_back(word);
          3: source_queue[link(A, 3)].push_back(word);
          default: p_out_queue[port(A, source - 4)].push_back(word);
        endcase
      end
    end
    code[B][0] = routes(X, X, X, SN_P0, X, SN_W, 0);
    pulse_start(B, 0);
    pulse_start(A, 0);
    repeat (400) next_cycle();
    expect_words("crossbar: to N", sink_queue[link(A, 0)], crossbar_words(0));
    expect_words("crossbar: to E", p_in_queue[port(B, 1)], crossbar_words(1));
    expect_words("crossbar: to S", sink_queue[link(A, 2)], crossbar_words(2));
    expect_words("crossbar: to W", sink_queue[link(A, 3)], crossbar_words(3));
    expect_words("crossbar: to P0", p_in_queue[port(A, 0)], crossbar_words(4));
    expect_words("crossbar: to P1", p_in_queue[port(A, 1)], crossbar_words(5));
    check(!running[A], "crossbar: stopped at the last instruction");
    check(refill_count[A] == 2, "crossbar: two refills over three blocks");
  endtask

  int push_cycle;
  int arrival_cycle;
  int hop_cycles;

  task automatic test_hop_and_throughput();
    int first;
    int words;
    reset_all();
    code[A][0] = routes(X, SN_P0, X, X, X, X, 0);
    code[B][0] = routes(X, X, X, X, SN_W, X, 0);
    pulse_start(A, 0);
    pulse_start(B, 0);
    repeat (4) next_cycle();

    // One operand from A's output FIFO to B's input FIFO
    p_in_percent[port(B, 0)] = 0;
    arrival_cycle = -1;
    push_cycle = cycle + 1;
    p_out_queue[port(A, 0)].push_back(32'h0BE0BE01);
    repeat (10) next_cycle();
    hop_cycles = arrival_cycle - push_cycle;
    $display("FIGURE hop_latency_cycles %0d", hop_cycles);
    check(hop_cycles == 4, "hop: four cycles from the producer's push to the consumer's use");
    p_in_percent[port(B, 0)] = 100;
    next_cycle();

    // Sustained stream through the four-cycle credit loop
    for (int k = 0; k < 1200; k++) begin
      p_out_queue[port(A, 0)].push_back(32'h51000000 + k);
    end
    repeat (50) next_cycle();
    first = p_in_queue[port(B, 0)].size();
    repeat (1000) next_cycle();
    words = p_in_queue[port(B, 0)].size() - first;
    $display("FIGURE link_words_per_kcycle %0d", words);
    check(words == 1000, "throughput: one word per cycle across the link");
  endtask

  always @(negedge clk) begin
    if (arrival_cycle < 0 && p_in_valid[B][0] && p_in_data[B][0] == 32'h0BE0BE01) begin
      arrival_cycle = cycle;
    end
  end

  task automatic test_loop_no_refill();
    int first;
    int words;
    logic [31:0] want [$];
    reset_all();
    // A 16-instruction loop filling the block, each moving N to S
    for (int i = 0; i < STORE_DEPTH; i++) begin
      code[A][i] = routes(X, X, SN_N, X, X, X, (i + 1) % STORE_DEPTH);
    end
    for (int k = 0; k < STORE_DEPTH * 1000 + 100; k++) begin
      source_queue[link(A, 0)].push_back(k);
    end
    pulse_start(A, 0);
    repeat (30) next_cycle();
    first = sink_queue[link(A, 2)].size();
    repeat (STORE_DEPTH * 1000) next_cycle();
    words = sink_queue[link(A, 2)].size() - first;
    check(words == STORE_DEPTH * 1000, "loop: one instruction per cycle across the back edge");
    check(refill_count[A] == 0, "loop: no refill for a loop that fits");
    for (int k = 0; k < sink_queue[link(A, 2)].size(); k++) begin
      if (sink_queue[link(A, 2)][k] != k) begin
        check(0, "loop: words in order");
        break;
      end
    end
  endtask

  task automatic test_refill();
    logic [31:0] want [$];
    reset_all();
    // Start outside the store's block, cross into the next one, then stop
    // with a next address in a third block that must not be fetched
    code[A][40] = routes(X, X, SN_N, X, X, X, 47);
    code[A][47] = routes(X, X, SN_N, X, X, X, 48);
    code[A][48] = routes(X, X, SN_N, X, X, X, 100, 1'b1);
    ack_delay = 5;
    source_queue[link(A, 0)].push_back(32'hF0000000);
    pulse_start(A, 40);
    repeat (60) next_cycle();
    check(refill_count[A] == 2 && refill_seen[A][0] == 32 && refill_seen[A][1] == 48, "refill: block of the start, then the next block while 47 waits");
    want = '{32'hF0000000};
    expect_words("refill: first word", sink_queue[link(A, 2)], want);
    check(running[A], "refill: waiting on data");
    source_queue[link(A, 0)].push_back(32'hF0000001);
    source_queue[link(A, 0)].push_back(32'hF0000002);
    repeat (60) next_cycle();
    want = '{32'hF0000000, 32'hF0000001, 32'hF0000002};
    expect_words("refill: words", sink_queue[link(A, 2)], want);
    check(!running[A], "refill: stopped");
    check(refill_count[A] == 2, "refill: none past a stop instruction");

    // A request stays up across a stop pulse until it is acknowledged
    ack_delay = 8;
    pulse_start(A, 200);
    next_cycle();
    check(refill_req[A], "refill: request raised");
    pulse_stop(A);
    repeat (30) next_cycle();
    check(refill_count[A] == 3 && refill_seen[A][2] == 192, "refill: request held across a stop");
    check(!running[A], "refill: stop pulse");

    // A start into the valid block while another block's refill is pending
    // runs at once, and the fill that lands later costs one more refill
    code[A][196] = routes(X, X, SN_N, X, X, X, 196);
    pulse_start(A, 300);
    next_cycle();
    check(refill_req[A] && refill_addr[A] == 288, "refill: request for the start block");
    pulse_start(A, 196);
    for (int k = 0; k < 20; k++) begin
      source_queue[link(A, 0)].push_back(32'hE0000000 + k);
    end
    repeat (120) next_cycle();
    check(refill_count[A] == 5 && refill_seen[A][3] == 288 && refill_seen[A][4] == 192, "refill: pending block, then the running block again");
    check(sink_queue[link(A, 2)].size() == 23, "refill: words across the replaced block");
    check(running[A], "refill: still running");

    // A start into a third block while a refill is pending asks for that
    // block once the first is acknowledged
    code[A][500] = routes(X, X, SN_N, X, X, X, 500);
    pulse_start(A, 300);
    next_cycle();
    pulse_start(A, 500);
    for (int k = 0; k < 5; k++) begin
      source_queue[link(A, 0)].push_back(32'hE1000000 + k);
    end
    repeat (120) next_cycle();
    check(refill_count[A] == 7 && refill_seen[A][5] == 288 && refill_seen[A][6] == 496, "refill: pending block, then the new start's block");
    check(sink_queue[link(A, 2)].size() == 28, "refill: words after the new start");
    pulse_stop(A);
    ack_delay = 3;
  endtask

  task automatic test_start_stop();
    logic [31:0] want [$];
    reset_all();
    code[A][0] = routes(X, X, SN_N, X, X, X, 0);
    code[A][5] = routes(X, X, X, X, X, SN_N, 5);
    p_in_percent[port(A, 1)] = 0;
    source_percent[link(A, 0)] = 0;
    for (int k = 0; k < 8; k++) begin
      source_queue[link(A, 0)].push_back(32'hD0000000 + k);
    end
    pulse_start(A, 0);
    source_percent[link(A, 0)] = 100;
    repeat (3) next_cycle();
    source_percent[link(A, 0)] = 0;
    repeat (10) next_cycle();
    pulse_stop(A);
    check(!running[A], "stop: running falls");
    source_percent[link(A, 0)] = 100;
    repeat (20) next_cycle();
    check(sink_queue[link(A, 2)].size() == 3, "stop: nothing moves after a stop");
    check(rx_valid[A][0], "stop: input waits");

    // A start at another address switches programs at once
    pulse_start(A, 5);
    repeat (20) next_cycle();
    check(running[A] && sink_queue[link(A, 2)].size() == 3, "start: old program gone");
    check(g_tile[A].u_router.u_p1_in.free == 0, "start: new program fills P1");
    check(p_out_free[A][0] == 3'd4, "free: empty output FIFO");

    // Stop wins over a start in the same cycle
    start[A] = 1'b1;
    start_pc[A] = 10'd0;
    pulse_stop(A);
    start[A] = 1'b0;
    check(!running[A], "stop: wins over a start in the same cycle");
  endtask

  task automatic test_port_fifos();
    reset_all();
    // The output FIFO reports its free entries before the cycle's push
    p_out_percent[port(A, 1)] = 100;
    for (int k = 0; k < 6; k++) begin
      p_out_queue[port(A, 1)].push_back(32'h77000000 + k);
    end
    check(p_out_free[A][1] == 3'd4, "free: empty");
    next_cycle();
    for (int k = 4; k >= 0; k--) begin
      check(p_out_free[A][1] == 3'(k), $sformatf("free: %0d entries", k));
      next_cycle();
    end
    check(p_out_queue[port(A, 1)].size() == 2, "free: no push into a full FIFO");

    // Drained by a route into P1's input FIFO, which the core pops
    code[A][0] = routes(X, X, X, X, X, SN_P1, 0);
    p_in_percent[port(A, 1)] = 0;
    pulse_start(A, 0);
    repeat (10) next_cycle();
    check(p_in_valid[A][1] && p_in_data[A][1] == 32'h77000000, "fifo: P1 loopback head");
    check(p_out_free[A][1] == 3'd2, "fifo: two words wait behind a full input");
    p_in_percent[port(A, 1)] = 100;
    repeat (20) next_cycle();
    check(p_in_queue[port(A, 1)].size() == 6, "fifo: all words popped");
    for (int k = 0; k < p_in_queue[port(A, 1)].size(); k++) begin
      check(p_in_queue[port(A, 1)][k] == 32'h77000000 + k, "fifo: order");
    end
  endtask

  task automatic test_reset_traffic();
    logic [31:0] want [$];
    reset_all();
    code[A][0] = routes(X, SN_P0, X, X, SN_E, X, 0);
    code[B][0] = routes(X, X, X, SN_P0, SN_W, X, 0);
    for (int k = 0; k < 100; k++) begin
      p_out_queue[port(A, 0)].push_back(k);
      p_out_queue[port(B, 0)].push_back(k);
    end
    pulse_start(A, 0);
    pulse_start(B, 0);
    repeat (20) next_cycle();
    rst = 1'b1;
    next_cycle();
    check(!running[A] && !running[B], "reset: routers stop");
    repeat (2) next_cycle();
    check(p_out_free[A][0] == 3'd4 && !p_in_valid[A][0] && !rx_valid[B][3], "reset: FIFOs empty");
    p_out_queue[port(A, 0)].delete();
    p_in_queue[port(B, 0)].delete();
    p_out_queue[port(A, 0)].push_back(32'h600D0001);
    rst = 1'b0;
    // The first cycle after reset takes a push and a start
    start[B] = 1'b1;
    start_pc[B] = '0;
    p_out_push[A][0] = 1'b1;
    p_out_data[A][0] = 32'h600D0001;
    next_cycle();
    check(p_out_free[A][0] == 3'd3, "reset: push in the first cycle after reset");
    start[B] = 1'b0;
    pulse_start(A, 0);
    repeat (20) next_cycle();
    want = '{32'h600D0001};
    expect_words("reset: word after reset", p_in_queue[port(B, 0)], want);
  endtask

  initial begin
    source_push = '0;
    sink_pop = '0;
    p_out_push = '0;
    p_in_pop = '0;
    test_independent_routes();
    test_multicast();
    test_exchange();
    test_crossbar();
    test_hop_and_throughput();
    test_loop_no_refill();
    test_refill();
    test_start_stop();
    test_port_fifos();
    test_reset_traffic();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100000.0 * period_ns);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
