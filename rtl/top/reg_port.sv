// Register port: the rp_clk handshake side, the clk access side, and the
// synchronizers and reset crossings between them
module reg_port (
  input  logic             clk,
  input  logic             rst,
  input  logic             rp_clk,
  input  logic             rp_rst_n,
  input  logic             bist_active,

  // host
  input  logic             rp_req,
  input  logic             rp_we,
  input  logic [15:0]      rp_addr,
  input  logic [31:0]      rp_wdata,
  output logic             rp_ack,
  output logic [31:0]      rp_rdata,
  output logic             rp_err,

  // bank arbiters and refill engines
  output logic [7:0]       bank_request,
  output logic [1:0]       code_request,
  output logic [1:0]       access_kind,
  output logic             access_write,
  output logic [9:0]       access_index,
  output logic [31:0]      access_wdata,
  input  logic [7:0]       bank_done,
  input  logic [7:0][31:0] bank_rdata,
  input  logic [1:0]       code_done,
  input  logic [1:0][31:0] code_rdata,

  // status
  input  logic [7:0]       tile_running,
  input  logic [7:0]       tile_fault,
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic [9:0]       bist_map
);

  logic        rp_rst_n_sync;
  logic        rp_rst;
  logic        core_rst_n_rp;
  logic        port_rst_n_core;
  logic        request;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_sync;
  logic        ack;
  logic        busy;
  logic        ack_sync;
  logic        busy_sync;
  logic [31:0] result_data;
  logic        result_err;

  // Resets, each also carried into the other domain
  reset_sync u_rp_reset (
    .clk        (rp_clk),
    .rst_async_n(rp_rst_n),
    .rst_sync_n (rp_rst_n_sync)
  );

  assign rp_rst = !rp_rst_n_sync;

  reset_sync u_core_reset_to_rp (
    .clk        (rp_clk),
    .rst_async_n(!rst),
    .rst_sync_n (core_rst_n_rp)
  );

  reset_sync u_rp_reset_to_core (
    .clk        (clk),
    .rst_async_n(rp_rst_n_sync),
    .rst_sync_n (port_rst_n_core)
  );

  reg_port_handshake u_handshake (
    .rp_clk       (rp_clk),
    .rst          (rp_rst),
    .core_in_reset(!core_rst_n_rp),
    .rp_req       (rp_req),
    .rp_we        (rp_we),
    .rp_addr      (rp_addr),
    .rp_wdata     (rp_wdata),
    .rp_ack       (rp_ack),
    .rp_rdata     (rp_rdata),
    .rp_err       (rp_err),
    .request      (request),
    .request_we   (request_we),
    .request_addr (request_addr),
    .request_wdata(request_wdata),
    .core_ack     (ack_sync),
    .core_busy    (busy_sync),
    .result_data  (result_data),
    .result_err   (result_err)
  );

  // The handshake synchronizers are not reset, so that each side still sees
  // the other's level across a reset of its own and can tell a stale request
  // or acknowledge from a new one.
  sync_2ff u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (request),
    .q  (request_sync)
  );

  sync_2ff u_ack_sync (
    .clk(rp_clk),
    .rst(1'b0),
    .d  (ack),
    .q  (ack_sync)
  );

  sync_2ff u_busy_sync (
    .clk(rp_clk),
    .rst(1'b0),
    .d  (busy),
    .q  (busy_sync)
  );

  reg_port_access u_access (
    .clk          (clk),
    .rst          (rst),
    .port_in_reset(!port_rst_n_core),
    .bist_active  (bist_active),
    .request      (request_sync),
    .request_we   (request_we),
    .request_addr (request_addr),
    .request_wdata(request_wdata),
    .ack          (ack),
    .busy         (busy),
    .result_data  (result_data),
    .result_err   (result_err),
    .bank_request (bank_request),
    .code_request (code_request),
    .access_kind  (access_kind),
    .access_write (access_write),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .bank_done    (bank_done),
    .bank_rdata   (bank_rdata),
    .code_done    (code_done),
    .code_rdata   (code_rdata),
    .tile_running (tile_running),
    .tile_fault   (tile_fault),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_map     (bist_map)
  );

endmodule
