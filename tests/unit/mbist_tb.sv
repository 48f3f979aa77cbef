// Unit testbench of the March C- sequencer with its ten collared SRAMs
module mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk;
  logic         rst;
  logic         bist_active;
  logic         bist_en;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic         bist_expect;
  logic         bist_clear;
  logic [9:0]   sram_fail;
  logic         bist_hold;
  logic         done;
  logic         fail;

  logic         func_ce;
  logic         func_we;
  logic [7:0]   func_addr;
  logic [127:0] func_wdata;
  logic [63:0]  data_rdata [8];
  logic [127:0] code_rdata [2];

  mbist u_dut (
    .clk        (clk),
    .rst        (rst),
    .bist_active(bist_active),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .sram_fail  (sram_fail),
    .bist_hold  (bist_hold),
    .done       (done),
    .fail       (fail)
  );

  // Functional port of bank 2 only; the others stay idle
  for (genvar i = 0; i < 8; i++) begin : g_data
    sram_256x64 u_sram (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (1'b0),
      .ce         (i == 2 ? func_ce : 1'b0),
      .we         (func_we),
      .addr       (func_addr),
      .wdata      (func_wdata[63:0]),
      .rdata      (data_rdata[i]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_expect(bist_expect),
      .bist_clear (bist_clear),
      .bist_fail  (sram_fail[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_code
    sram_256x128 u_sram (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (1'b0),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (8'd0),
      .wdata      ('0),
      .rdata      (code_rdata[i]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_expect(bist_expect),
      .bist_clear (bist_clear),
      .bist_fail  (sram_fail[8 + i])
    );
  end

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

  initial begin
    #(period_ns * 20000.0);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // The functional side may use an SRAM only when no collar drives it, so
  // every cycle in which a collar holds its macro must also hold the units off
  logic [9:0] collar_en;

  for (genvar i = 0; i < 8; i++) begin : g_data_en
    assign collar_en[i] = g_data[i].u_sram.u_collar.en_q;
  end

  for (genvar i = 0; i < 2; i++) begin : g_code_en
    assign collar_en[8 + i] = g_code[i].u_sram.u_collar.en_q;
  end

  always @(posedge clk) begin
    if (!rst && collar_en != '0 && !bist_hold) begin
      $display("ERROR cycle %0d: collars %b drive their SRAMs while bist_hold is low", cycle, collar_en);
      errors++;
    end
  end

  // Faults are applied between edges, so each read sees the faulty cell
  int fault_set = 0;
  always @(negedge clk) begin
    if (fault_set == 1) begin
      g_data[5].u_sram.u_ram.mem[8'd17][43] = 1'b1;
      g_code[1].u_sram.u_ram.mem[8'd200][100] = 1'b0;
    end
    if (fault_set == 2) begin
      // row 64 follows row 65: a write to 65 also lands in 64
      if (g_data[0].u_sram.ram_ce && g_data[0].u_sram.ram_we && g_data[0].u_sram.ram_addr == 8'd65) begin
        g_data[0].u_sram.u_ram.mem[8'd64] = g_data[0].u_sram.ram_wdata;
      end
    end
  end

  task automatic run_bist(input logic [9:0] expected_map);
    int start_cycle;
    int length;
    @(negedge clk);
    bist_active = 1'b1;
    start_cycle = cycle;
    repeat (2) @(posedge clk);
    while (!done && cycle - start_cycle < 4000) begin
      @(posedge clk);
    end
    length = cycle - start_cycle;
    if (!done) begin
      $display("ERROR bist_done not seen after %0d cycles", length);
      errors++;
    end
    if (sram_fail !== expected_map || fail !== (expected_map != '0)) begin
      $display("ERROR fail map %b fail %b, expected %b", sram_fail, fail, expected_map);
      errors++;
    end
    $display("FIGURE bist_cycles %0d", length);
    repeat (5) @(posedge clk);
    if (!done || sram_fail !== expected_map) begin
      $display("ERROR result not held while bist_mode stays high");
      errors++;
    end
    @(negedge clk);
    bist_active = 1'b0;
    repeat (5) @(posedge clk);
    if (!done || sram_fail !== expected_map) begin
      $display("ERROR result not held after bist_mode falls");
      errors++;
    end
  endtask

  task automatic func_write(input logic [7:0] addr, input logic [63:0] data);
    @(negedge clk);
    func_ce = 1'b1;
    func_we = 1'b1;
    func_addr = addr;
    func_wdata = {64'd0, data};
    @(negedge clk);
    func_ce = 1'b0;
    func_we = 1'b0;
  endtask

  // A unit starts an access in the first cycle in which bist_hold is low
  task automatic func_write_when_free(input logic [7:0] addr, input logic [63:0] data);
    @(negedge clk);
    while (bist_hold) begin
      @(negedge clk);
    end
    func_ce = 1'b1;
    func_we = 1'b1;
    func_addr = addr;
    func_wdata = {64'd0, data};
    @(negedge clk);
    func_ce = 1'b0;
    func_we = 1'b0;
  endtask

  task automatic func_check(input logic [7:0] addr, input logic [63:0] data);
    @(negedge clk);
    func_ce = 1'b1;
    func_we = 1'b0;
    func_addr = addr;
    @(negedge clk);
    func_ce = 1'b0;
    if (data_rdata[2] !== data) begin
      $display("ERROR functional read of row %0d gave %h, expected %h", addr, data_rdata[2], data);
      errors++;
    end
  endtask

  initial begin
    rst = 1'b1;
    bist_active = 1'b0;
    func_ce = 1'b0;
    func_we = 1'b0;
    func_addr = '0;
    func_wdata = '0;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    // functional path while BIST is off
    func_write(8'd9, 64'h0123_4567_89ab_cdef);
    func_write(8'd10, 64'hfedc_ba98_7654_3210);
    func_check(8'd9, 64'h0123_4567_89ab_cdef);
    func_check(8'd10, 64'hfedc_ba98_7654_3210);

    // good memories
    run_bist(10'b0);

    // March C- ends with every row read as zero
    func_check(8'd9, 64'd0);

    // a write in the first free cycle after a run is kept
    @(negedge clk);
    bist_active = 1'b1;
    repeat (2) @(negedge clk);
    while (!done) begin
      @(negedge clk);
    end
    bist_active = 1'b0;
    func_write_when_free(8'd11, 64'h1111_2222_3333_4444);
    func_check(8'd11, 64'h1111_2222_3333_4444);

    // stuck-at-1 in data bank 5, stuck-at-0 in the second code bank
    fault_set = 1;
    run_bist(10'b10_0010_0000);

    // a second run clears the map; coupled rows in data bank 0
    fault_set = 2;
    run_bist(10'b00_0000_0001);

    // bist_mode falling in mid-run ends the run without a result
    fault_set = 0;
    @(negedge clk);
    bist_active = 1'b1;
    repeat (300) @(negedge clk);
    bist_active = 1'b0;
    repeat (10) @(posedge clk);
    if (done) begin
      $display("ERROR bist_done after an aborted run");
      errors++;
    end
    func_write(8'd3, 64'h5555_aaaa_5555_aaaa);
    func_check(8'd3, 64'h5555_aaaa_5555_aaaa);

    // and in the first free cycle after a cut run
    @(negedge clk);
    bist_active = 1'b1;
    repeat (300) @(negedge clk);
    bist_active = 1'b0;
    func_write_when_free(8'd4, 64'h6666_7777_8888_9999);
    func_check(8'd4, 64'h6666_7777_8888_9999);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
