// Link input stage of the top's units: a 4-word FIFO with a registered credit
// per popped word. Entries stay in place behind a clock gate each, and the head
// is selected by pointer, since no path here needs the head in a flop.
module link_receiver
  import trumpeter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_credit,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        pop
);

  logic [31:0] entry [LINK_FIFO_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        take;

  assign head_valid = write_pointer != read_pointer;
  assign head_data = entry[read_pointer[1:0]];
  assign take = pop && head_valid;

  // A word arriving during reset is dropped, since its sender is in reset too
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      in_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(in_valid);
      read_pointer <= read_pointer + 3'(take);
      in_credit <= take;
    end
  end

  // Entries
  for (genvar i = 0; i < LINK_FIFO_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (in_valid && write_pointer[1:0] == 2'(i)),
      .test_enable(scan_en),
      .clk_gated  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

endmodule
