// Data bank SRAM with its clock gate and BIST collar
module sram_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic        ram_clk;

  mbist_collar #(
    .WIDTH(64)
  ) u_collar (
    .clk        (clk),
    .rst        (rst),
    .func_ce    (ce),
    .func_we    (we),
    .func_addr  (addr),
    .func_wdata (wdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail),
    .ram_ce     (ram_ce),
    .ram_we     (ram_we),
    .ram_addr   (ram_addr),
    .ram_wdata  (ram_wdata),
    .ram_rdata  (rdata)
  );

  // The macro's Liberty charges clock energy on every edge, selected or not
  clock_gate u_gate (
    .clk        (clk),
    .enable     (ram_ce),
    .test_enable(scan_en),
    .clk_gated  (ram_clk)
  );

  fakeram_256x64 u_ram (
    .rd_out (rdata),
    .addr_in(ram_addr),
    .we_in  (ram_we),
    .wd_in  (ram_wdata),
    .clk    (ram_clk),
    .ce_in  (ram_ce)
  );

endmodule
