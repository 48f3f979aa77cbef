// Word FIFO with its head always in entry 0, so the head leaves a flop directly
module word_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 32
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic                         head_valid,
  output logic [WIDTH-1:0]             head_data,
  output logic [$clog2(DEPTH+1)-1:0]   free
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_BITS-1:0]       count;
  logic                        take;
  logic [COUNT_BITS-1:0]       write_index;

  assign head_valid = count != '0;
  assign head_data = entry[0];
  assign free = COUNT_BITS'(DEPTH) - count;
  assign take = pop && head_valid;
  assign write_index = count - COUNT_BITS'(take);

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (push && !take) begin
      count <= count + 1'b1;
    end else if (take && !push) begin
      count <= count - 1'b1;
    end
  end

  // Entries shift toward the head on a pop, and only occupied ones move
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (push && write_index == COUNT_BITS'(i)) begin
          entry[i] <= push_data;
        end else if (take && count > COUNT_BITS'(i + 1)) begin
          entry[i] <= entry[i + 1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (push && write_index == COUNT_BITS'(i)) begin
          entry[i] <= push_data;
        end
      end
    end
  end

endmodule
