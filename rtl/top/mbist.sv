// March C- sequencer for all ten SRAMs. While bist_active is high the collars
// take the SRAMs, and on its rising edge the sequencer runs the six March
// elements over the 256 rows of every SRAM at once, with a solid background.
// The collars compare read data and hold a fail bit each, so the result
// stays readable after bist_active falls, until the next run or reset.
module mbist (
  input  logic       clk,
  input  logic       rst,
  input  logic       bist_active,

  // broadcast to the collars
  output logic       bist_en,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear,
  input  logic [9:0] sram_fail,

  // functional units keep off the SRAMs while high
  output logic       bist_hold,

  output logic       done,
  output logic       fail
);

  localparam int LAST_ELEMENT = 5;
  localparam int DRAIN_CYCLES = 4;

  logic       active_q;
  logic       en_late;
  logic       running;
  logic [2:0] element;
  logic       phase;
  logic [7:0] address;
  logic [2:0] drain;
  logic       start;
  logic       two_ops;
  logic       down;
  logic       op_read;
  logic       op_value;
  logic       element_end;
  logic       last_op;

  assign start = bist_active && !active_q;

  // Elements: 0 w0, 1 r0 w1, 2 r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  assign two_ops = element >= 3'd1 && element <= 3'd4;
  assign down = element == 3'd3 || element == 3'd4;
  assign op_read = (two_ops && !phase) || element == 3'(LAST_ELEMENT);
  assign op_value = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign element_end = (down ? address == 8'd0 : address == 8'hff) && (!two_ops || phase);
  assign last_op = element_end && element == 3'(LAST_ELEMENT);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else begin
      active_q <= bist_active;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else if (running && !bist_active) begin
      running <= 1'b0;
    end else if (running) begin
      if (last_op) begin
        running <= 1'b0;
      end else if (element_end) begin
        element <= element + 1'b1;
        phase <= 1'b0;
        address <= (element == 3'd2 || element == 3'd3) ? 8'hff : 8'h00;
      end else if (two_ops && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        address <= down ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // The last compare lands a few cycles after the last operation
  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= '0;
      done <= 1'b0;
    end else if (start) begin
      drain <= '0;
      done <= 1'b0;
    end else if (running && last_op && bist_active) begin
      drain <= 3'(DRAIN_CYCLES);
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
      done <= drain == 3'd1 && bist_active;
    end
  end

  assign fail = done && sram_fail != '0;

  // Broadcast registers
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_en <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= bist_active;
      bist_ce <= running;
      bist_we <= running && !op_read;
      bist_check <= running && op_read;
      bist_clear <= start;
    end
  end

  // Each collar registers bist_en once more and hands its macro back only a
  // cycle after bist_en falls. en_late follows the collars' copy, so the units
  // wait until every macro is theirs again, after a complete or a cut run.
  always_ff @(posedge clk) begin
    if (rst) begin
      en_late <= 1'b0;
    end else begin
      en_late <= bist_en;
    end
  end

  assign bist_hold = bist_active || bist_en || en_late;

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_data <= op_value;
    bist_expect <= op_value;
  end

endmodule
