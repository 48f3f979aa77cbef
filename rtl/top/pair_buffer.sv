// Two-word buffer between a bank read and a link sender. The first word of an
// arriving row can leave in the cycle it arrives; the rest waits here. Its
// owner reads the bank only when the buffer will be empty, so an arriving row
// always finds room. The row has a clock of its own, since it loads only with
// an arriving row and synthesis gates it on that enable.
module pair_buffer (
  input  logic        clk,
  input  logic        clk_row,
  input  logic        rst,

  // row arriving from the bank, one cycle after the read
  input  logic        load,
  input  logic [63:0] load_row,
  input  logic        load_first,
  input  logic        load_two,

  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        pop,
  output logic        empty_next
);

  logic [63:0] row;
  logic [1:0]  held;
  logic        from_row;
  logic [1:0]  arriving;

  assign from_row = held != 2'b00;
  assign arriving = load_two ? 2'b11 : (load_first ? 2'b10 : 2'b01);

  always_comb begin
    head_valid = from_row || load;
    if (from_row) begin
      head_data = held[0] ? row[31:0] : row[63:32];
    end else begin
      head_data = load_first ? load_row[63:32] : load_row[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 2'b00;
    end else if (load) begin
      held <= pop ? (load_two ? 2'b10 : 2'b00) : arriving;
    end else if (pop && from_row) begin
      held <= held[0] ? {held[1], 1'b0} : 2'b00;
    end
  end

  always_ff @(posedge clk_row) begin
    if (load) begin
      row <= load_row;
    end
  end

  assign empty_next = !load && (held == 2'b00 || (pop && held != 2'b11));

endmodule
