// FPU results bound for one processor output port, in issue order.
// An FPU operation may issue while the results it would join, in flight or
// queued here, number fewer than the FIFO's free entries plus the queue's
// slots, so every result finds room and the FPU never waits. A result that
// finds the queue empty and the FIFO free is pushed in the cycle it returns.
module core_port_queue
  import trumpeter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [2:0]  free,
  input  logic        issue,
  input  logic        result_valid,
  input  logic [31:0] result,
  output logic        issue_ready,
  output logic        idle,
  output logic        push,
  output logic [31:0] push_data
);

  localparam int SLOTS = FPU_LATENCY;

  logic [31:0] slots [SLOTS];
  logic [1:0]  head;
  logic [2:0]  queued;
  logic [2:0]  in_flight;
  logic        head_push;
  logic        direct_push;
  logic        enqueue;

  // Pushes, at most one a cycle
  assign head_push = (queued != 3'd0) & (free != 3'd0);
  assign direct_push = result_valid & (queued == 3'd0) & (free != 3'd0);
  assign enqueue = result_valid & ~direct_push;
  assign push = head_push | direct_push;
  assign push_data = head_push ? slots[head] : result;

  // Counts and queue
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      head <= 2'd0;
      queued <= 3'd0;
      in_flight <= 3'd0;
    end else begin
      head <= head + {1'b0, head_push};
      queued <= queued + {2'd0, enqueue} - {2'd0, head_push};
      in_flight <= in_flight + {2'd0, issue} - {2'd0, result_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      slots[head + queued[1:0]] <= result;
    end
  end

  assign issue_ready = ({1'b0, in_flight} + {1'b0, queued}) < ({1'b0, free} + 4'(SLOTS));
  assign idle = (queued == 3'd0) & (in_flight == 3'd0);

endmodule
