// Two-flop reset synchronizer for an active-low reset
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // No ASAP7 scan flop has an asynchronous reset, so both edges of the reset
  // are synchronized; rst_n must be held for 8 cycles to cover the delay.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = stage2;

endmodule
