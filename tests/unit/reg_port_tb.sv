// Unit testbench of the register port, with a word store standing in for the
// bank arbiters and refill engines, and resets of each domain alone
module reg_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic             clk;
  logic             rst;
  logic             rst_n;
  logic             rp_clk;
  logic             rp_rst_n;
  logic             bist_active;
  logic             rp_req;
  logic             rp_we;
  logic [15:0]      rp_addr;
  logic [31:0]      rp_wdata;
  logic             rp_ack;
  logic [31:0]      rp_rdata;
  logic             rp_err;
  logic [7:0]       bank_request;
  logic [1:0]       code_request;
  logic [1:0]       access_kind;
  logic             access_write;
  logic [9:0]       access_index;
  logic [31:0]      access_wdata;
  logic [7:0]       bank_done;
  logic [7:0][31:0] bank_rdata;
  logic [1:0]       code_done;
  logic [1:0][31:0] code_rdata;
  logic [7:0]       tile_running;
  logic [7:0]       tile_fault;

  reg_port u_dut (
    .clk         (clk),
    .rst         (rst),
    .rp_clk      (rp_clk),
    .rp_rst_n    (rp_rst_n),
    .bist_active (bist_active),
    .rp_req      (rp_req),
    .rp_we       (rp_we),
    .rp_addr     (rp_addr),
    .rp_wdata    (rp_wdata),
    .rp_ack      (rp_ack),
    .rp_rdata    (rp_rdata),
    .rp_err      (rp_err),
    .bank_request(bank_request),
    .code_request(code_request),
    .access_kind (access_kind),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .bank_done   (bank_done),
    .bank_rdata  (bank_rdata),
    .code_done   (code_done),
    .code_rdata  (code_rdata),
    .tile_running(tile_running),
    .tile_fault  (tile_fault),
    .bist_done   (1'b1),
    .bist_fail   (1'b1),
    .bist_map    (10'h204)
  );

  reg_port_host host (
    .rp_clk  (rp_clk),
    .rp_rst_n(rp_rst_n),
    .rp_req  (rp_req),
    .rp_we   (rp_we),
    .rp_addr (rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack  (rp_ack),
    .rp_rdata(rp_rdata),
    .rp_err  (rp_err)
  );

  // Clocks: rp_clk slides across every phase of clk
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    rp_clk = 1'b0;
    #0.31;
    forever #4.987 rp_clk = ~rp_clk;
  end

  // The core side's reset, as array_top makes it
  logic rst_n_sync;
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_async_n(rst_n),
    .rst_sync_n (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #200000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // Responder: each unit answers after its latency, and never twice for one
  // request. Read data is driven only in the done cycle, as the arbiters
  // drive a bank word, so a port that takes it a cycle late reads a marker.
  localparam logic [31:0] STALE_DATA = 32'hbad0_bad0;

  logic [31:0] store [10][1024];
  logic [31:0] control_seen [8][4];
  logic [31:0] stream_regs [8][8];
  int latency = 6;
  int answered [10];
  int busy_count [10];
  logic [9:0] taken;

  initial begin
    foreach (store[u, w]) store[u][w] = {u[7:0], 8'h5a, w[15:0]};
    foreach (stream_regs[b, r]) stream_regs[b][r] = 32'h3000_0000 | (b << 4) | r;
    foreach (control_seen[t, r]) control_seen[t][r] = 32'hdead_0000;
    foreach (answered[u]) answered[u] = 0;
    foreach (busy_count[u]) busy_count[u] = 0;
    taken = '0;
  end

  always @(posedge clk) begin
    logic [9:0] requests;
    requests = {code_request, bank_request};
    bank_done <= '0;
    code_done <= '0;
    bank_rdata <= {8{STALE_DATA}};
    code_rdata <= {2{STALE_DATA}};
    for (int u = 0; u < 10; u++) begin
      if (!requests[u] || rst) begin
        taken[u] = 1'b0;
        busy_count[u] = 0;
      end else if (!taken[u]) begin
        busy_count[u]++;
        if (busy_count[u] >= latency) begin
          taken[u] = 1'b1;
          answered[u]++;
          if (u >= 8) begin
            code_done[u - 8] <= 1'b1;
            if (access_write) store[u][access_index] = access_wdata;
            code_rdata[u - 8] <= store[u][access_index];
          end else begin
            bank_done[u] <= 1'b1;
            case (access_kind)
              2'd0: begin
                if (access_write) store[u][access_index[8:0]] = access_wdata;
                bank_rdata[u] <= store[u][access_index[8:0]];
              end
              2'd1: control_seen[u][access_index[1:0]] = access_wdata;
              default: begin
                if (access_write) stream_regs[u][access_index[2:0]] = access_wdata;
                bank_rdata[u] <= stream_regs[u][access_index[2:0]];
              end
            endcase
          end
        end
      end
    end
  end

  // Phase of the port, for starting resets at chosen points of an access
  task automatic wait_core_request();
    while ({code_request, bank_request} == '0) @(posedge clk);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic port_reset(input int rp_cycles);
    @(negedge rp_clk);
    rp_rst_n = 1'b0;
    repeat (rp_cycles) @(negedge rp_clk);
    rp_rst_n = 1'b1;
  endtask

  logic [31:0] data;
  logic        err;
  int          result;
  bit          access_done;

  initial begin
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    bist_active = 1'b0;
    tile_running = 8'h81;
    tile_fault = 8'h02;
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    repeat (4) @(posedge rp_clk);
    host.armed = 1'b1;

    // every region
    host.check(16'h0000, {8'd0, 8'h5a, 16'h0000});
    host.check(16'h0e05, {8'd7, 8'h5a, 16'h0005});
    host.write(16'h0a10, 32'h1111_2222);
    host.check(16'h0a10, 32'h1111_2222);
    host.check(16'h1003, {8'd8, 8'h5a, 16'h0003});
    host.write(16'h17ff, 32'h3333_4444);
    host.check(16'h17ff, 32'h3333_4444);
    host.write(16'h2052, 32'h0000_0007);
    if (control_seen[5][2] !== 32'h0000_0007) begin
      $display("ERROR control write reached %08h", control_seen[5][2]);
      errors++;
    end
    host.check(16'h3034, 32'h3000_0034);
    host.write(16'h3035, 32'h0000_0001);
    host.check(16'h3035, 32'h0000_0001);
    host.check(16'h4000, 32'h0000_0281);
    host.check(16'h4001, 32'h0000_0813);
    host.check_error(1'b0, 16'h2052);
    host.check_error(1'b1, 16'h2054);
    host.check_error(1'b1, 16'h3036);
    host.check_error(1'b1, 16'h3037);
    host.check_error(1'b0, 16'h3038);
    host.check_error(1'b1, 16'h4000);
    host.check_error(1'b0, 16'h1800);
    host.check_error(1'b0, 16'h4002);
    host.check_error(1'b1, 16'hffff);

    // banks refused while BIST runs, everything else served
    bist_active = 1'b1;
    host.check_error(1'b0, 16'h0001);
    host.check_error(1'b1, 16'h1001);
    host.check(16'h4000, 32'h0000_0281);
    bist_active = 1'b0;
    host.check(16'h0001, {8'd0, 8'h5a, 16'h0001});

    // core reset alone while the core side waits on a unit: rp_err while still in reset
    latency = 40;
    access_done = 1'b0;
    fork
      begin
        host.access(1'b0, 16'h0203, '0, data, err, result);
        access_done = 1'b1;
      end
      begin
        wait_core_request();
        @(negedge clk);
        rst_n = 1'b0;
      end
    join_any
    while (!access_done) @(posedge rp_clk);
    if (rst_n !== 1'b0 || result != 0 || err !== 1'b1) begin
      $display("ERROR core reset under an access: rst_n %b result %0d err %b", rst_n, result, err);
      errors++;
    end
    repeat (20) @(posedge clk);

    // an access raised during the core reset waits for its end, then is served
    latency = 6;
    fork
      host.check(16'h0204, {8'd1, 8'h5a, 16'h0004});
      begin
        repeat (24) @(posedge clk);
        rst_n = 1'b1;
      end
    join

    // core reset around the acknowledge: the access ends once, with the word or rp_err
    for (int delay = 0; delay < 12; delay++) begin
      fork
        begin
          host.access(1'b0, 16'h0305, '0, data, err, result);
        end
        begin
          wait_core_request();
          repeat (latency + delay) @(posedge clk);
          core_reset(12);
        end
      join
      if (result != 0 || (err === 1'b0 && data !== {8'd1, 8'h5a, 16'h0105}) || err === 1'bx) begin
        $display("ERROR core reset %0d cycles after the request: %08h err %b result %0d", delay, data, err, result);
        errors++;
      end
      host.check(16'h0306, {8'd1, 8'h5a, 16'h0106});
    end

    // port reset alone while the core side works, host dropping or holding its request
    for (int i = 0; i < 4; i++) begin
      latency = 60 + 40 * i;
      host.drop_on_reset = i % 2;
      fork
        host.access(1'b1, 16'h0410, 32'h4400_0000 | i, data, err, result);
        begin
          wait_core_request();
          repeat (5 + 10 * i) @(posedge clk);
          port_reset(3);
        end
      join
      if (result == 0 && err !== 1'b1) begin
        $display("ERROR port reset under access %0d ended without rp_err", i);
        errors++;
      end
      host.drop_on_reset = 1'b0;

      // the next access, in the first rp_clk cycle after the reset, gets its own answer
      host.check(16'h0411, {8'd2, 8'h5a, 16'h0011});
      host.check(16'h0410, 32'h4400_0000 | i);
    end
    foreach (answered[u]) begin
      if (answered[u] > 200) begin
        $display("ERROR unit %0d answered %0d times", u, answered[u]);
        errors++;
      end
    end

    // port reset while the port holds an acknowledge: ack falls within three cycles
    latency = 6;
    fork
      host.access(1'b0, 16'h0500, '0, data, err, result);
      begin
        wait (rp_ack === 1'b1);
        port_reset(4);
      end
    join
    host.check(16'h0501, {8'd2, 8'h5a, 16'h0101});

    errors += host.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
