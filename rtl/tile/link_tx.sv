// Link output stage: registered valid and data, credit counter on the free clock
module link_tx
  import trumpeter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_credit,
  output logic        ready,
  input  logic        push,
  input  logic [31:0] data
);

  localparam int CREDIT_BITS = $clog2(LINK_CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits;

  assign ready = credits != '0;

  // Credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(LINK_CREDITS);
    end else if (push && !out_credit) begin
      credits <= credits - 1'b1;
    end else if (out_credit && !push) begin
      credits <= credits + 1'b1;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      out_data <= data;
    end
  end

endmodule
