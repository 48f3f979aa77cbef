// Link input stage: 4-word FIFO on the free clock, one credit returned per popped word
module link_rx
  import trumpeter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_credit,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        pop
);

  // A word arriving during reset is lost with the reset of the occupancy
  word_fifo #(
    .DEPTH(LINK_FIFO_DEPTH),
    .WIDTH(32)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (in_valid),
    .push_data (in_data),
    .pop       (pop),
    .head_valid(head_valid),
    .head_data (head_data),
    .free      ()
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= pop && head_valid;
    end
  end

endmodule
