// BIST collar of one SRAM: port mux while BIST runs, and a sticky compare of read data
module mbist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,

  // functional side
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [WIDTH-1:0] func_wdata,

  // sequencer broadcast
  input  logic             bist_en,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             bist_fail,

  // macro side
  output logic             ram_ce,
  output logic             ram_we,
  output logic [7:0]       ram_addr,
  output logic [WIDTH-1:0] ram_wdata,
  input  logic [WIDTH-1:0] ram_rdata
);

  logic       en_q;
  logic       ce_q;
  logic       we_q;
  logic [7:0] addr_q;
  logic       data_q;
  logic       check_q;
  logic       expect_q;
  logic       clear_q;
  logic       compare;
  logic       compare_value;

  // The sequencer sits far from most SRAMs, so its broadcast is registered here
  always_ff @(posedge clk) begin
    if (rst) begin
      en_q <= 1'b0;
      ce_q <= 1'b0;
      we_q <= 1'b0;
      check_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      en_q <= bist_en;
      ce_q <= bist_ce;
      we_q <= bist_we;
      check_q <= bist_check;
      clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= bist_addr;
    data_q <= bist_data;
    expect_q <= bist_expect;
  end

  // Port mux
  assign ram_ce = en_q ? ce_q : func_ce;
  assign ram_we = en_q ? we_q : func_we;
  assign ram_addr = en_q ? addr_q : func_addr;
  assign ram_wdata = en_q ? {WIDTH{data_q}} : func_wdata;

  // Read data arrives one cycle after the access
  always_ff @(posedge clk) begin
    if (rst) begin
      compare <= 1'b0;
    end else begin
      compare <= en_q && ce_q && check_q;
    end
  end

  always_ff @(posedge clk) begin
    compare_value <= expect_q;
  end

  always_ff @(posedge clk) begin
    if (rst || clear_q) begin
      bist_fail <= 1'b0;
    end else if (compare && ram_rdata != {WIDTH{compare_value}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
