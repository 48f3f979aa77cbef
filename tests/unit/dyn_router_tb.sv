// Unit testbench of the dynamic network: eight routers joined as in the array
module dyn_router_tb;

  import trumpeter_pkg::*;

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

  // Endpoints: 0-7 local ports, 8-15 N ports, 16 w0, 17 w1, 18 e0, 19 e1
  localparam int ENDPOINTS = 20;
  localparam int W0 = 16;
  localparam int W1 = 17;
  localparam int E0 = 18;
  localparam int E1 = 19;

  // Neighbor of tile t across edge d (N E S W), or -1 at the array's boundary
  function automatic int neighbor_tile(input int t, input int d);
    int x;
    int y;
    x = t % 4;
    y = t / 4;
    case (d)
      1: return (y == 0) ? ((x < 3) ? t + 1 : -1) : ((x > 0) ? t - 1 : -1);
      2: return (y == 0) ? t + 4 : t - 4;
      3: return (y == 0) ? ((x > 0) ? t - 1 : -1) : ((x < 3) ? t + 1 : -1);
      default: return -1;
    endcase
  endfunction

  // Facing edge: E faces W, S faces S
  function automatic int facing_edge(input int d);
    return (d == 2) ? 2 : 4 - d;
  endfunction

  // Endpoint behind a boundary edge
  function automatic int boundary_endpoint(input int t, input int d);
    if (d == 0) return 8 + t;
    if (t == 0 && d == 3) return W0;
    if (t == 4 && d == 1) return W1;
    if (t == 3 && d == 1) return E0;
    if (t == 7 && d == 3) return E1;
    return -1;
  endfunction

  function automatic int endpoint_tile(input int e);
    case (e)
      W0: return 0;
      W1: return 4;
      E0: return 3;
      E1: return 7;
      default: return e % 8;
    endcase
  endfunction

  function automatic int endpoint_edge(input int e);
    case (e)
      W0: return 3;
      W1: return 1;
      E0: return 1;
      E1: return 3;
      default: return 0;
    endcase
  endfunction

  // Router and link signals, [tile][edge]
  logic [7:0][3:0]        rx_valid;
  logic [7:0][3:0][31:0]  rx_data;
  logic [7:0][3:0]        rx_pop;
  logic [7:0][3:0]        tx_ready;
  logic [7:0][3:0]        tx_push;
  logic [7:0][3:0][31:0]  tx_data;
  logic [7:0]             inj_valid;
  logic [7:0][31:0]       inj_data;
  logic [7:0]             inj_ready;
  logic [7:0]             ej_valid;
  logic [7:0][31:0]       ej_data;
  logic [7:0]             ej_ready;
  logic [7:0]             busy;

  logic [7:0][3:0]        in_valid;
  logic [7:0][3:0][31:0]  in_data;
  logic [7:0][3:0]        in_credit;
  logic [7:0][3:0]        out_valid;
  logic [7:0][3:0][31:0]  out_data;
  logic [7:0][3:0]        out_credit;

  logic [7:0][3:0]        source_push;
  logic [7:0][3:0][31:0]  source_word;
  logic [7:0][3:0]        source_ready;
  logic [7:0][3:0]        source_valid;
  logic [7:0][3:0][31:0]  source_data;
  logic [7:0][3:0]        sink_credit;
  logic [7:0][3:0]        sink_valid;
  logic [7:0][3:0][31:0]  sink_data;
  logic [7:0][3:0]        sink_pop;

  for (genvar t = 0; t < 8; t++) begin : g_tile
    dyn_router u_router (
      .clk      (clk),
      .rst      (rst),
      .tile_x   (2'(t % 4)),
      .tile_y   (1'(t / 4)),
      .rx_valid (rx_valid[t]),
      .rx_data  (rx_data[t]),
      .rx_pop   (rx_pop[t]),
      .tx_ready (tx_ready[t]),
      .tx_push  (tx_push[t]),
      .tx_data  (tx_data[t]),
      .inj_valid(inj_valid[t]),
      .inj_data (inj_data[t]),
      .inj_ready(inj_ready[t]),
      .ej_valid (ej_valid[t]),
      .ej_data  (ej_data[t]),
      .ej_ready (ej_ready[t]),
      .busy     (busy[t])
    );

    for (genvar d = 0; d < 4; d++) begin : g_edge
      link_rx u_rx (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (in_valid[t][d]),
        .in_data   (in_data[t][d]),
        .in_credit (in_credit[t][d]),
        .head_valid(rx_valid[t][d]),
        .head_data (rx_data[t][d]),
        .pop       (rx_pop[t][d])
      );

      link_tx u_tx (
        .clk       (clk),
        .rst       (rst),
        .out_valid (out_valid[t][d]),
        .out_data  (out_data[t][d]),
        .out_credit(out_credit[t][d]),
        .ready     (tx_ready[t][d]),
        .push      (tx_push[t][d]),
        .data      (tx_data[t][d])
      );

      // Bench endpoints behind boundary edges, idle elsewhere
      link_tx u_source (
        .clk       (clk),
        .rst       (rst),
        .out_valid (source_valid[t][d]),
        .out_data  (source_data[t][d]),
        .out_credit(in_credit[t][d] && boundary_endpoint(t, d) >= 0),
        .ready     (source_ready[t][d]),
        .push      (source_push[t][d]),
        .data      (source_word[t][d])
      );

      link_rx u_sink (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (out_valid[t][d] && boundary_endpoint(t, d) >= 0),
        .in_data   (out_data[t][d]),
        .in_credit (sink_credit[t][d]),
        .head_valid(sink_valid[t][d]),
        .head_data (sink_data[t][d]),
        .pop       (sink_pop[t][d])
      );
    end
  end

  // Links between tiles
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int d = 0; d < 4; d++) begin
        if (neighbor_tile(t, d) >= 0) begin
          in_valid[t][d] = out_valid[neighbor_tile(t, d)][facing_edge(d)];
          in_data[t][d] = out_data[neighbor_tile(t, d)][facing_edge(d)];
          out_credit[t][d] = in_credit[neighbor_tile(t, d)][facing_edge(d)];
        end else begin
          in_valid[t][d] = source_valid[t][d];
          in_data[t][d] = source_data[t][d];
          out_credit[t][d] = sink_credit[t][d];
        end
      end
    end
  end

  // Messages. The bench keeps its source endpoint in header bits 26:22 and a
  // sequence number in bits 21:19 and 13:0, which the routers ignore.
  function automatic logic [31:0] header_word(input int kind, input int x, input int y, input int source, input int sequence_number, input int length);
    logic [31:0] word;
    word = '0;
    word[HDR_KIND_MSB:HDR_KIND_LSB] = 2'(kind);
    word[HDR_X_MSB:HDR_X_LSB] = 2'(x);
    word[HDR_Y] = 1'(y);
    word[26:22] = 5'(source);
    word[21:19] = 3'(sequence_number >> 14);
    word[13:0] = 14'(sequence_number);
    word[HDR_LEN_MSB:HDR_LEN_LSB] = 5'(length);
    return word;
  endfunction

  function automatic logic [31:0] payload_word(input int source, input int sequence_number, input int index);
    return {8'(source), 16'(sequence_number), 8'(index)};
  endfunction

  function automatic int header_source(input logic [31:0] word);
    return int'(word[26:22]);
  endfunction

  function automatic int header_sequence(input logic [31:0] word);
    return int'({word[21:19], word[13:0]});
  endfunction

  function automatic int header_length(input logic [31:0] word);
    return int'(word[HDR_LEN_MSB:HDR_LEN_LSB]);
  endfunction

  // Endpoint that a header names
  function automatic int destination_endpoint(input logic [31:0] word);
    int tile;
    tile = int'(word[HDR_X_MSB:HDR_X_LSB]) + 4 * int'(word[HDR_Y]);
    case (word[HDR_KIND_MSB:HDR_KIND_LSB])
      DEST_TILE: return tile;
      DEST_BANK: return 8 + tile;
      DEST_WEST: return W0 + int'(word[HDR_Y]);
      default: return E0 + int'(word[HDR_Y]);
    endcase
  endfunction

  // Words waiting at each source endpoint, in a ring indexed by head and tail
  localparam int SEND_WORDS = 4096;
  logic [31:0] send_words [ENDPOINTS][SEND_WORDS];
  int send_head [ENDPOINTS];
  int send_tail [ENDPOINTS];

  function automatic int waiting(input int e);
    return send_tail[e] - send_head[e];
  endfunction

  function automatic logic [31:0] next_word(input int e);
    return send_words[e][send_head[e] % SEND_WORDS];
  endfunction

  function automatic void append(input int e, input logic [31:0] word);
    if (waiting(e) == SEND_WORDS) begin
      $display("ERROR: bench send buffer full");
      errors++;
    end
    send_words[e][send_tail[e] % SEND_WORDS] = word;
    send_tail[e]++;
  endfunction
  int sequence_next [ENDPOINTS];
  int sent_messages;
  int received_messages;
  int expected_endpoint [int];
  int last_sequence [ENDPOINTS][ENDPOINTS];
  int unsigned send_percent [ENDPOINTS];
  int unsigned take_percent [ENDPOINTS];
  int received_words [ENDPOINTS];
  int received_by_source [ENDPOINTS][ENDPOINTS];

  task automatic send(input int source, input int kind, input int x, input int y, input int length);
    logic [31:0] header;
    int key;
    header = header_word(kind, x, y, source, sequence_next[source], length);
    key = source * 131072 + sequence_next[source];
    expected_endpoint[key] = destination_endpoint(header);
    append(source, header);
    for (int k = 0; k < length; k++) begin
      append(source, payload_word(source, sequence_next[source], k));
    end
    sequence_next[source]++;
    sent_messages++;
  endtask

  // Word checker for one stream of words: a link, an injection or an ejection.
  // Words of a message must follow its header without another message's
  // words between them.
  // Stream states: 0-19 endpoints, then 20 + 4t + d for each router output
  localparam int STREAMS = ENDPOINTS + 32;
  bit stream_in_message [STREAMS];
  int stream_source [STREAMS];
  int stream_sequence [STREAMS];
  int stream_index [STREAMS];
  int stream_length [STREAMS];
  logic [31:0] stream_header [STREAMS];

  // Returns whether the word ends a message
  function automatic bit stream_word(input int id, input logic [31:0] word);
    if (!stream_in_message[id]) begin
      stream_header[id] = word;
      stream_source[id] = header_source(word);
      stream_sequence[id] = header_sequence(word);
      stream_length[id] = header_length(word);
      stream_index[id] = 0;
      stream_in_message[id] = stream_length[id] != 0;
    end else begin
      if (word !== payload_word(stream_source[id], stream_sequence[id], stream_index[id])) begin
        $display("ERROR cycle %0d: stream %0d: word %h, expected word %0d of message %0d.%0d", cycle, id, word, stream_index[id], stream_source[id], stream_sequence[id]);
        errors++;
      end
      stream_index[id]++;
      if (stream_index[id] == stream_length[id]) begin
        stream_in_message[id] = 1'b0;
      end
    end
    return !stream_in_message[id];
  endfunction

  function automatic void clear_streams();
    for (int id = 0; id < STREAMS; id++) begin
      stream_in_message[id] = 1'b0;
    end
  endfunction

  function automatic void endpoint_word(input int e, input logic [31:0] word);
    logic [31:0] header;
    int key;
    received_words[e]++;
    if (stream_word(e, word)) begin
      header = stream_header[e];
      key = header_source(header) * 131072 + header_sequence(header);
      if (!expected_endpoint.exists(key)) begin
        $display("ERROR cycle %0d: endpoint %0d: unknown or repeated message %h", cycle, e, header);
        errors++;
      end else begin
        if (expected_endpoint[key] != e) begin
          $display("ERROR cycle %0d: message %h for endpoint %0d arrived at %0d", cycle, header, expected_endpoint[key], e);
          errors++;
        end
        expected_endpoint.delete(key);
      end
      if (header_sequence(header) <= last_sequence[header_source(header)][e]) begin
        $display("ERROR cycle %0d: endpoint %0d: message %h out of order", cycle, e, header);
        errors++;
      end
      last_sequence[header_source(header)][e] = header_sequence(header);
      received_by_source[e][header_source(header)]++;
      received_messages++;
    end
  endfunction

  // Bench drivers: sample at the falling edge, drive just after the rising one
  int unsigned ready_percent = 100;

  always begin
    @(negedge clk);
    if (!rst) begin
      for (int t = 0; t < 8; t++) begin
        if (inj_valid[t] && inj_ready[t]) begin
          send_head[t]++;
        end
        if (ej_valid[t] && ej_ready[t]) begin
          endpoint_word(t, ej_data[t]);
        end
        for (int d = 0; d < 4; d++) begin
          if (boundary_endpoint(t, d) >= 0) begin
            if (source_push[t][d]) begin
              send_head[boundary_endpoint(t, d)]++;
            end
            if (sink_pop[t][d] && sink_valid[t][d]) begin
              endpoint_word(boundary_endpoint(t, d), sink_data[t][d]);
            end
          end
        end
      end
    end
    @(posedge clk);
    #0.2;
    for (int t = 0; t < 8; t++) begin
      // A word offered stays offered until taken, as net_if must do
      if (rst) begin
        inj_valid[t] = 1'b0;
      end else if (!inj_valid[t] || waiting(t) == 0 || inj_data[t] != next_word(t)) begin
        inj_valid[t] = !rst && waiting(t) != 0 && $urandom_range(99) < send_percent[t];
      end
      inj_data[t] = waiting(t) != 0 ? next_word(t) : 32'h0;
      ej_ready[t] = !rst && $urandom_range(99) < take_percent[t];
      for (int d = 0; d < 4; d++) begin
        source_push[t][d] = 1'b0;
        source_word[t][d] = '0;
        sink_pop[t][d] = 1'b0;
        if (boundary_endpoint(t, d) >= 0) begin
          source_push[t][d] = !rst && source_ready[t][d] && waiting(boundary_endpoint(t, d)) != 0 && $urandom_range(99) < send_percent[boundary_endpoint(t, d)];
          source_word[t][d] = waiting(boundary_endpoint(t, d)) != 0 ? next_word(boundary_endpoint(t, d)) : 32'h0;
          sink_pop[t][d] = !rst && $urandom_range(99) < take_percent[boundary_endpoint(t, d)];
        end
      end
    end
  end

  // Wormhole order on every router output
  always @(negedge clk) begin
    for (int t = 0; t < 8 && !rst; t++) begin
      for (int d = 0; d < 4; d++) begin
        if (tx_push[t][d]) begin
          void'(stream_word(ENDPOINTS + 4 * t + d, tx_data[t][d]));
        end
      end
    end
  end

  // A local injection is held until taken
  logic [7:0] inj_waiting;
  logic [7:0][31:0] inj_waiting_data;
  always @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!rst && inj_waiting[t]) begin
        check(inj_valid[t] && inj_data[t] == inj_waiting_data[t], "injection held until taken");
      end
      inj_waiting[t] <= !rst && inj_valid[t] && !inj_ready[t];
      inj_waiting_data[t] <= inj_data[t];
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #0.3;
  endtask

  task automatic reset_all();
    rst = 1'b1;
    for (int e = 0; e < ENDPOINTS; e++) begin
      send_head[e] = 0;
      send_tail[e] = 0;
      send_percent[e] = 100;
      take_percent[e] = 100;
      received_words[e] = 0;
      for (int s = 0; s < ENDPOINTS; s++) begin
        last_sequence[s][e] = -1;
        received_by_source[e][s] = 0;
      end
    end
    clear_streams();
    expected_endpoint.delete();
    sent_messages = 0;
    received_messages = 0;
    repeat (8) next_cycle();
    rst = 1'b0;
    check(!$isunknown({rx_pop, tx_push, inj_ready, ej_valid, busy}), "control outputs known after reset");
    next_cycle();
  endtask

  task automatic drain(input string what, input int limit);
    int waited;
    waited = 0;
    while (received_messages < sent_messages && waited < limit) begin
      next_cycle();
      waited++;
    end
    repeat (10) next_cycle();
    if (received_messages != sent_messages || expected_endpoint.size() != 0) begin
      $display("ERROR cycle %0d: %s: %0d of %0d messages arrived", cycle, what, received_messages, sent_messages);
      errors++;
    end
    check(busy == '0, {what, ": routers idle after the traffic"});
  endtask

  // Destination of endpoint e as kind, column and row
  task automatic endpoint_destination(input int e, output int kind, output int x, output int y);
    if (e < 8) begin
      kind = DEST_TILE;
      x = e % 4;
      y = e / 4;
    end else if (e < 16) begin
      kind = DEST_BANK;
      x = (e - 8) % 4;
      y = (e - 8) / 4;
    end else begin
      kind = (e < E0) ? DEST_WEST : DEST_EAST;
      x = $urandom_range(3);
      y = (e - W0) % 2;
    end
  endtask

  // Tests
  task automatic test_every_route();
    int kind;
    int x;
    int y;
    reset_all();
    for (int s = 0; s < ENDPOINTS; s++) begin
      for (int e = 0; e < ENDPOINTS; e++) begin
        endpoint_destination(e, kind, x, y);
        send(s, kind, x, y, (s + e) % 4);
      end
    end
    drain("every route", 5000);
  endtask

  task automatic test_random_traffic();
    int kind;
    int x;
    int y;
    int length;
    reset_all();
    for (int e = 0; e < ENDPOINTS; e++) begin
      send_percent[e] = $urandom_range(20, 100);
      take_percent[e] = $urandom_range(30, 100);
    end
    for (int m = 0; m < 3000; m++) begin
      endpoint_destination($urandom_range(ENDPOINTS - 1), kind, x, y);
      length = ($urandom_range(9) == 0) ? $urandom_range(31) : $urandom_range(3);
      send($urandom_range(ENDPOINTS - 1), kind, x, y, length);
    end
    drain("random traffic", 60000);
  endtask

  task automatic test_throughput();
    int first;
    int words;
    reset_all();
    // Long messages from tile 0 to the east edge of row 0, over four routers
    for (int m = 0; m < 80; m++) begin
      send(0, DEST_EAST, 0, 0, 24);
    end
    repeat (60) next_cycle();
    first = received_words[E0];
    repeat (1000) next_cycle();
    words = received_words[E0] - first;
    $display("FIGURE dyn_link_words_per_kcycle %0d", words);
    check(words == 1000, "throughput: one word per cycle across messages and hops");
    drain("throughput", 2000);
  endtask

  task automatic test_fairness();
    int counts [3];
    int sources [3];
    reset_all();
    // Tile 1's E output is wanted by its W input (from tile 0), its N input
    // and its local port, all sending header-only messages to e0
    sources = '{0, 9, 1};
    for (int m = 0; m < 600; m++) begin
      for (int k = 0; k < 3; k++) begin
        send(sources[k], DEST_EAST, 0, 0, 0);
      end
    end
    repeat (300) next_cycle();
    for (int k = 0; k < 3; k++) begin
      counts[k] = received_by_source[E0][sources[k]];
    end
    repeat (900) next_cycle();
    for (int k = 0; k < 3; k++) begin
      counts[k] = received_by_source[E0][sources[k]] - counts[k];
    end
    $display("fairness over 900 cycles: W %0d, N %0d, local %0d", counts[0], counts[1], counts[2]);
    for (int k = 0; k < 3; k++) begin
      check(counts[k] >= 299 && counts[k] <= 301, "fairness: a third of the output each");
    end
    drain("fairness", 3000);

    // With long messages, a message waits for at most two others
    reset_all();
    for (int m = 0; m < 20; m++) begin
      for (int k = 0; k < 3; k++) begin
        send(sources[k], DEST_EAST, 0, 0, 7);
      end
    end
    drain("fairness with long messages", 3000);
  endtask

  task automatic test_busy_and_reset();
    reset_all();
    check(busy == '0, "busy: idle after reset");
    // A message to a stalled local port holds the routers on its path
    take_percent[6] = 0;
    send(0, DEST_TILE, 2, 1, 6);
    repeat (30) next_cycle();
    check(busy[0] == 1'b0 && busy[2] && busy[6], "busy: a held path stays busy");
    check(ej_valid[6], "busy: word offered to the stalled local port");
    take_percent[6] = 100;
    drain("busy", 200);

    // Reset in mid-traffic, then a message in the first cycle after reset
    for (int m = 0; m < 200; m++) begin
      send(m % 8, DEST_BANK, (m / 8) % 4, (m / 32) % 2, 5);
    end
    repeat (40) next_cycle();
    rst = 1'b1;
    next_cycle();
    next_cycle();
    check(busy == '0 && rx_valid == '0, "reset: routers and links empty");
    for (int e = 0; e < ENDPOINTS; e++) begin
      send_head[e] = 0;
      send_tail[e] = 0;
    end
    clear_streams();
    expected_endpoint.delete();
    sent_messages = 0;
    received_messages = 0;
    rst = 1'b0;
    send(5, DEST_TILE, 0, 0, 0);
    inj_valid[5] = 1'b1;
    inj_data[5] = next_word(5);
    @(negedge clk);
    check(inj_ready[5], "reset: injection taken in the first cycle after reset");
    next_cycle();
    drain("after reset", 100);
  endtask

  initial begin
    inj_valid = '0;
    inj_data = '0;
    ej_ready = '0;
    source_push = '0;
    sink_pop = '0;
    for (int e = 0; e < ENDPOINTS; e++) begin
      sequence_next[e] = 0;
    end
    test_every_route();
    test_random_traffic();
    test_throughput();
    test_fairness();
    test_busy_and_reset();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0 * period_ns);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
