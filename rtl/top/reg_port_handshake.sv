// Register port, rp_clk side: the host's four-phase handshake and the request
// held toward the core side. A request is taken only while neither domain is
// in reset and the core side has finished the previous access. An access ends
// with rp_err when the core side is reset under it, and a request held high
// through a reset of this side is answered with rp_err without effect.
module reg_port_handshake (
  input  logic        rp_clk,
  input  logic        rst,
  input  logic        core_in_reset,

  // host
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,
  output logic        rp_err,

  // toward the core side, held stable while request is high
  output logic        request,
  output logic        request_we,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,

  // from the core side, through synchronizers; result held while ack is high
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] result_data,
  input  logic        result_err
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK,
    RELEASE,
    FINISH,
    REFUSE
  } state_e;

  state_e state;
  logic   req_seen_low;
  logic   can_take;

  assign can_take = rp_req && req_seen_low && !core_in_reset && !core_ack && !core_busy;

  // A request held high through the whole reset may predate it. The host may
  // raise a new one while the synchronized reset is still high, so a low seen
  // at any time in the reset counts.
  always_ff @(posedge rp_clk) begin
    if (!rp_req) begin
      req_seen_low <= 1'b1;
    end else if (!rst && state == IDLE && can_take) begin
      req_seen_low <= 1'b0;
    end
  end

  always_ff @(posedge rp_clk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      rp_ack <= 1'b0;
      rp_err <= 1'b0;
      rp_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (can_take) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end else if (rp_req && !req_seen_low) begin
            rp_ack <= 1'b1;
            rp_err <= 1'b1;
            rp_rdata <= '0;
            state <= REFUSE;
          end
        end
        WAIT_ACK: begin
          if (core_in_reset) begin
            request <= 1'b0;
            rp_ack <= 1'b1;
            rp_err <= 1'b1;
            rp_rdata <= '0;
            state <= REFUSE;
          end else if (core_ack) begin
            rp_ack <= 1'b1;
            rp_err <= result_err;
            rp_rdata <= result_data;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!rp_req) begin
            request <= 1'b0;
            state <= FINISH;
          end
        end
        FINISH: begin
          if (!core_ack) begin
            rp_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          if (!rp_req) begin
            rp_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held fields
  always_ff @(posedge rp_clk) begin
    if (state == IDLE && can_take) begin
      request_we <= rp_we;
      request_addr <= rp_addr;
      request_wdata <= rp_wdata;
    end
  end

endmodule
