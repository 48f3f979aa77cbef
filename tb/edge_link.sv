// Outside end of one array edge link, with the chip's 4-word buffer and credits
`timescale 1ns/1ps
module edge_link (
  input  logic        clk,
  input  logic        link_rst_n,
  input  logic [3:0]  link_number,
  input  logic        window,

  output logic [31:0] in_data,
  output logic        in_valid,
  input  logic        in_credit,

  input  logic [31:0] out_data,
  input  logic        out_valid,
  output logic        out_credit
);

  localparam int DEPTH = 4;
  localparam int CREDITS = 4;

  // Sending side
  logic [31:0] send_queue [$];
  int credits = CREDITS;
  int sent_total = 0;
  int sent_window = 0;

  // Receiving side. Settings start with their declarations, so a bench may change them at time 0
  logic [31:0] buffer [$];
  logic [31:0] expect_data [$];
  logic [31:0] expect_mask [$];
  logic [31:0] unlisted [$];
  int received_total = 0;
  int received_window = 0;
  int checked = 0;
  int errors = 0;
  int pop_gap = 0;
  int pop_wait = 0;
  bit extra_allowed = 1'b0;
  bit keep_unlisted = 1'b0;

  string name;

  always_comb begin
    case (link_number)
      4'd0: name = "w0_sn";
      4'd1: name = "w0_dn";
      4'd2: name = "w1_sn";
      4'd3: name = "w1_dn";
      4'd4: name = "e0_sn";
      4'd5: name = "e0_dn";
      4'd6: name = "e1_sn";
      4'd7: name = "e1_dn";
      4'd8: name = "n_sn";
      4'd9: name = "n_dn";
      4'd10: name = "e_sn";
      4'd11: name = "e_dn";
      4'd12: name = "s_sn";
      4'd13: name = "s_dn";
      4'd14: name = "w_sn";
      default: name = "w_dn";
    endcase
  end

  initial begin
    in_data = '0;
    in_valid = 1'b0;
    out_credit = 1'b0;
  end

  // The link counts as in reset until its reset has been seen low on two
  // edges in a row, so a start from any state is judged only after the reset
  // has acted. A netlist started from random state can drive the reset low
  // for one edge before the array's own reset reaches its output flop, which
  // is no reset of the link.
  logic in_reset;
  bit reset_seen = 1'b0;
  bit low_before = 1'b0;

  always @(posedge clk) begin
    low_before <= link_rst_n === 1'b0;
    if (link_rst_n === 1'b0 && low_before) begin
      reset_seen <= 1'b1;
    end
  end

  assign in_reset = link_rst_n !== 1'b1 || !reset_seen;

  // Sender toward the array
  always @(posedge clk) begin
    if (in_reset) begin
      credits <= CREDITS;
      in_valid <= 1'b0;
    end else begin
      if (in_credit === 1'b1 && credits + 1 > CREDITS) begin
        $display("ERROR %s: credit returned with %0d credits already held", name, credits);
        errors = errors + 1;
      end
      if ($isunknown(in_credit)) begin
        $display("ERROR %s: credit input unknown", name);
        errors = errors + 1;
      end
      if (credits > 0 && send_queue.size() > 0) begin
        in_data <= send_queue.pop_front();
        in_valid <= 1'b1;
        credits <= credits - 1 + (in_credit === 1'b1 ? 1 : 0);
        sent_total = sent_total + 1;
        if (window) begin
          sent_window = sent_window + 1;
        end
      end else begin
        in_valid <= 1'b0;
        credits <= credits + (in_credit === 1'b1 ? 1 : 0);
      end
    end
  end

  // Receiver from the array
  always @(posedge clk) begin
    logic [31:0] word;
    if (in_reset) begin
      buffer.delete();
      out_credit <= 1'b0;
      pop_wait = 0;
    end else begin

      // pop one word, checked against the list
      if (buffer.size() > 0 && pop_wait == 0) begin
        word = buffer.pop_front();
        out_credit <= 1'b1;
        pop_wait = pop_gap;
        if (expect_data.size() > 0) begin
          if ((word & expect_mask[0]) !== (expect_data[0] & expect_mask[0])) begin
            $display("ERROR %s: word %0d is %08h, expected %08h (mask %08h)", name, checked, word,
                     expect_data[0], expect_mask[0]);
            errors = errors + 1;
          end
          void'(expect_data.pop_front());
          void'(expect_mask.pop_front());
          checked = checked + 1;
        end else if (keep_unlisted) begin
          unlisted.push_back(word);
        end else if (!extra_allowed) begin
          $display("ERROR %s: unexpected word %08h after %0d expected words", name, word, checked);
          errors = errors + 1;
        end
      end else begin
        out_credit <= 1'b0;
        if (pop_wait > 0) begin
          pop_wait = pop_wait - 1;
        end
      end

      // capture; a word never leaves in the cycle it arrives
      if (out_valid === 1'b1) begin
        buffer.push_back(out_data);
        received_total = received_total + 1;
        if (window) begin
          received_window = received_window + 1;
        end
        if (buffer.size() > DEPTH) begin
          $display("ERROR %s: word %08h arrived with the %0d-word buffer full", name, out_data, DEPTH);
          errors = errors + 1;
        end
      end else if (out_valid !== 1'b0) begin
        $display("ERROR %s: valid output unknown", name);
        errors = errors + 1;
      end
    end
  end

  // Bench controls
  task automatic send(input logic [31:0] word);
    send_queue.push_back(word);
  endtask

  task automatic expect_word(input logic [31:0] word, input logic [31:0] mask);
    expect_data.push_back(word);
    expect_mask.push_back(mask);
  endtask

  function automatic int pending_sends();
    return send_queue.size();
  endfunction

  function automatic int pending_expects();
    return expect_data.size();
  endfunction

  function automatic int unlisted_count();
    return unlisted.size();
  endfunction

  function automatic logic [31:0] take_unlisted();
    return unlisted.pop_front();
  endfunction

  task automatic flush();
    send_queue.delete();
    expect_data.delete();
    expect_mask.delete();
    unlisted.delete();
  endtask

  task automatic clear_window();
    sent_window = 0;
    received_window = 0;
  endtask

endmodule
