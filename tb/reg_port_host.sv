// Host side of the register port, with the four-phase access tasks
`timescale 1ns/1ps
module reg_port_host (
  input  logic        rp_clk,
  input  logic        rp_rst_n,
  output logic        rp_req,
  output logic        rp_we,
  output logic [15:0] rp_addr,
  output logic [31:0] rp_wdata,
  input  logic        rp_ack,
  input  logic [31:0] rp_rdata,
  input  logic        rp_err
);

  typedef enum int {IDLE, REQUEST, RELEASE} phase_e;

  localparam int ACK_TIMEOUT = 400;
  localparam int RESET_SETTLE = 3;

  // The host acts and samples this long after each rp_clk edge, once the port's outputs have
  // settled, so every simulator orders it the same way against the port
  localparam realtime SKEW_NS = 0.1;

  phase_e phase = IDLE;
  bit armed = 1'b0;
  bit drop_on_reset = 1'b0;
  int errors = 0;
  int accesses = 0;
  int settle = 0;
  bit trace;
  realtime request_time;
  realtime ack_time;

  initial begin
    trace = $test$plusargs("trace");
    rp_req = 1'b0;
    rp_we = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
  end

  // Acknowledge only while asked, and never in reset
  always @(posedge rp_clk) begin
    if (rp_rst_n !== 1'b1) begin
      if (settle > 0) begin
        settle = settle - 1;
      end else if (armed && rp_ack !== 1'b0) begin
        $display("ERROR register port: rp_ack is %b while rp_rst_n is low", rp_ack);
        errors = errors + 1;
      end
    end else begin
      settle = RESET_SETTLE;
      if (armed && phase == IDLE && rp_ack !== 1'b0) begin
        $display("ERROR register port: rp_ack is %b with no access", rp_ack);
        errors = errors + 1;
      end
    end
  end

  // One access. Result: 0 acknowledged, 1 timed out, 2 dropped by a port reset.
  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic err, output int result);
    int waited;
    rdata = 'x;
    err = 1'bx;
    result = 0;
    @(posedge rp_clk);
    request_time = $realtime;
    #(SKEW_NS);
    rp_req = 1'b1;
    rp_we = we;
    rp_addr = addr;
    rp_wdata = wdata;
    phase = REQUEST;
    accesses = accesses + 1;

    // wait for the acknowledge; ack_time is the edge that raised it
    waited = 0;
    do begin
      @(posedge rp_clk);
      ack_time = $realtime;
      #(SKEW_NS);
      waited = waited + 1;
      if (drop_on_reset && rp_rst_n !== 1'b1) begin
        rp_req = 1'b0;
        phase = IDLE;
        result = 2;
        return;
      end
    end while (rp_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (rp_ack !== 1'b1) begin
      $display("ERROR register port: no rp_ack for %s %04h", we ? "write" : "read", addr);
      errors = errors + 1;
      rp_req = 1'b0;
      phase = IDLE;
      result = 1;
      return;
    end
    rdata = rp_rdata;
    err = rp_err;
    if ((we || err !== 1'b0) && rdata !== '0) begin
      $display("ERROR register port: %s %04h with rp_err %b returned data %08h", we ? "write" : "read",
               addr, err, rdata);
      errors = errors + 1;
    end
    if (trace) begin
      $display("%0t rp %s %04h %08h -> %08h err %b after %0d", $realtime, we ? "write" : "read", addr,
               wdata, rdata, err, waited);
    end

    // release; address and data change so that a late sample shows
    rp_req = 1'b0;
    rp_addr = ~addr;
    rp_wdata = ~wdata;
    phase = RELEASE;
    waited = 0;
    do begin
      @(posedge rp_clk);
      #(SKEW_NS);
      waited = waited + 1;
    end while (rp_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (rp_ack !== 1'b0) begin
      $display("ERROR register port: rp_ack held high after %s %04h", we ? "write" : "read", addr);
      errors = errors + 1;
      result = 1;
    end
    phase = IDLE;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic err;
    int result;
    access(1'b1, addr, data, rdata, err, result);
    if (result == 0 && err !== 1'b0) begin
      $display("ERROR register port: write %04h = %08h ended with rp_err %b", addr, data, err);
      errors = errors + 1;
    end
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    logic err;
    int result;
    access(1'b0, addr, '0, data, err, result);
    if (result == 0 && err !== 1'b0) begin
      $display("ERROR register port: read %04h ended with rp_err %b", addr, err);
      errors = errors + 1;
    end
  endtask

  task automatic check(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    logic err;
    int result;
    access(1'b0, addr, '0, data, err, result);
    if (result == 0 && (err !== 1'b0 || data !== expected)) begin
      $display("ERROR register port: read %04h gave %08h rp_err %b, expected %08h", addr, data, err,
               expected);
      errors = errors + 1;
    end
  endtask

  task automatic check_error(input logic we, input logic [15:0] addr);
    logic [31:0] data;
    logic err;
    int result;
    access(we, addr, 32'h5a5a_0000 | addr, data, err, result);
    if (result == 0 && err !== 1'b1) begin
      $display("ERROR register port: %s of unmapped %04h ended without rp_err", we ? "write" : "read",
               addr);
      errors = errors + 1;
    end
  endtask

endmodule
