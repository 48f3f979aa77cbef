// Round-robin arbiter: the requester after the last one granted goes first
module dyn_arbiter #(
  parameter int REQUESTERS = 5
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  advance,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] first_allowed;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] candidates;

  // Requesters above the last grant, else all of them, lowest index first
  assign masked = request & first_allowed;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_allowed <= '1;
    end else if (advance) begin
      first_allowed <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
