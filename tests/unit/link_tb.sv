// Unit testbench of link_tx and link_rx joined as one link
module link_tb;

  logic        clk;
  logic        rst;
  logic        tx_push;
  logic [31:0] tx_word;
  logic        tx_ready;
  logic        wire_valid;
  logic [31:0] wire_data;
  logic        wire_credit;
  logic        head_valid;
  logic [31:0] head_data;
  logic        pop;

  link_tx u_tx (
    .clk       (clk),
    .rst       (rst),
    .out_valid (wire_valid),
    .out_data  (wire_data),
    .out_credit(wire_credit),
    .ready     (tx_ready),
    .push      (tx_push),
    .data      (tx_word)
  );

  link_rx u_rx (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (wire_valid),
    .in_data   (wire_data),
    .in_credit (wire_credit),
    .head_valid(head_valid),
    .head_data (head_data),
    .pop       (pop)
  );

  // Clock
  real period_ns = 1.25;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Sender and receiver models, switched by the test sequence
  int unsigned send_percent = 0;
  int unsigned pop_percent = 0;
  logic [31:0] next_word = 32'h1000;
  logic [31:0] expected = 32'h1000;
  int received = 0;

  logic send_roll;
  logic pop_roll;
  logic direct_push = 1'b0;

  always @(posedge clk) begin
    send_roll <= $urandom_range(99) < send_percent;
    pop_roll <= $urandom_range(99) < pop_percent;
  end

  assign tx_push = !rst && tx_ready && (send_roll || direct_push);
  assign tx_word = next_word;
  assign pop = !rst && pop_roll;

  always @(posedge clk) begin
    if (tx_push) begin
      next_word <= next_word + 1;
    end
    if (pop && head_valid) begin
      received <= received + 1;
      expected <= expected + 1;
      if (head_data !== expected) begin
        $display("ERROR cycle %0d: received %h, expected %h", cycle, head_data, expected);
        errors++;
      end
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  task automatic settle();
    send_percent = 0;
    pop_percent = 100;
    repeat (12) @(posedge clk);
    pop_percent = 0;
    @(posedge clk);
  endtask

  // Tests
  int start_count;
  initial begin
    rst = 1'b1;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // No pass-through: a word pushed in cycle c is at the head in c + 2
    #0.1;
    check(tx_ready && !head_valid, "idle link after reset");
    direct_push = 1'b1;
    @(posedge clk);
    #0.1;
    direct_push = 1'b0;
    check(wire_valid && !head_valid, "word on the wire, not yet at the head");
    @(posedge clk);
    #0.1;
    check(head_valid && head_data == 32'h1000, "word at the head two cycles after its push");
    settle();

    // Credits: four words fill a stalled receiver, then a pop in cycle p makes
    // ready true in p + 2
    send_percent = 100;
    repeat (10) @(posedge clk);
    #0.1;
    check(!tx_ready, "sender out of credit");
    check(u_tx.credits == 0, "credit counter at zero");
    send_percent = 0;
    pop_percent = 100;
    @(posedge clk);
    #0.1;
    pop_percent = 0;
    check(!tx_ready, "no credit yet in the pop cycle");
    @(posedge clk);
    #0.1;
    check(wire_credit && !tx_ready, "credit on the wire one cycle after the pop");
    @(posedge clk);
    #0.1;
    check(tx_ready, "credit usable the cycle after it arrives");
    settle();

    // One word per cycle through the four-cycle credit loop
    send_percent = 100;
    pop_percent = 100;
    repeat (20) @(posedge clk);
    start_count = received;
    repeat (1000) @(posedge clk);
    $display("FIGURE link_words_per_kcycle %0d", received - start_count);
    check(received - start_count == 1000, "one word per cycle");
    settle();

    // Random traffic in order and without loss
    send_percent = 60;
    pop_percent = 45;
    repeat (3000) @(posedge clk);
    settle();
    check(next_word == expected, "every word sent was received");

    // Reset in mid-traffic: both ends restart empty with full credit, a word
    // on the wire during reset is dropped, and a push in the first cycle after
    // reset goes through
    send_percent = 100;
    pop_percent = 30;
    repeat (20) @(posedge clk);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    send_percent = 0;
    pop_percent = 0;
    #0.1;
    check(!head_valid && tx_ready && !wire_credit, "state cleared in reset");
    rst <= 1'b0;
    @(posedge clk);
    #0.1;
    expected = next_word;
    direct_push = 1'b1;
    @(posedge clk);
    #0.1;
    direct_push = 1'b0;
    check(u_tx.credits == 3, "first push after reset spends a credit");
    @(posedge clk);
    #0.1;
    check(head_valid && head_data == expected, "first word after reset arrives");
    settle();
    check(next_word == expected, "words after reset received");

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
