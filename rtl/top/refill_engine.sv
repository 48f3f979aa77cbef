// Refill engine of one long side. Each of the four columns has a request slot.
// The engine reads half a code bank row (two words) for a column whenever that
// column's bank arbiter has room in its reply buffer, and the half goes to the
// arbiter in the next cycle, one cycle after the read. An arbiter drains two
// words in two cycles, so one column runs at a word a cycle and two columns
// share the bank at full rate. Register port accesses go ahead of refills, and
// a write is a read-modify-write of the 128-bit row.
module refill_engine (
  input  logic              clk,
  input  logic              rst,
  input  logic              bist_active,

  // columns, from and to the bank arbiters
  input  logic [3:0]        refill_valid,
  input  logic [3:0][9:0]   refill_addr,
  input  logic [3:0][4:0]   refill_count,
  output logic [3:0]        refill_taken,
  input  logic [3:0]        refill_ready,
  output logic [3:0]        refill_load,
  output logic              refill_first,
  output logic              refill_two,
  output logic [63:0]       refill_data,

  // register port
  input  logic              port_request,
  input  logic              port_write,
  input  logic [9:0]        port_index,
  input  logic [31:0]       port_wdata,
  output logic              port_done,
  output logic [31:0]       port_rdata,

  // code bank
  output logic              ram_ce,
  output logic              ram_we,
  output logic [7:0]        ram_addr,
  output logic [127:0]      ram_wdata,
  input  logic [127:0]      ram_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_READ,
    PORT_WAIT_LOW
  } port_state_e;

  logic [3:0]        active;
  logic [3:0][9:0]   next_addr;
  logic [3:0][4:0]   fetch_left;
  logic [1:0]        turn;
  port_state_e       port_state;
  logic [3:0]        arriving;
  logic              arriving_half;

  logic [3:0]        start;
  logic [3:0][9:0]   fetch_addr;
  logic [3:0][4:0]   fetch_words;
  logic [3:0]        read_two;
  logic [3:0]        want;
  logic [3:0]        issue;
  logic              port_read;
  logic              port_merge;
  logic              bank_free;
  logic [1:0]        chosen;
  logic              chosen_valid;

  // A new request can read in the cycle it is taken
  for (genvar c = 0; c < 4; c++) begin : g_view
    assign start[c] = refill_valid[c] && !active[c];
    assign fetch_addr[c] = active[c] ? next_addr[c] : refill_addr[c];
    assign fetch_words[c] = active[c] ? fetch_left[c] : refill_count[c];
    assign read_two[c] = !fetch_addr[c][0] && fetch_words[c] >= 5'd2;
    assign want[c] = (start[c] || active[c]) && fetch_words[c] != 5'd0 && refill_ready[c] && !arriving[c];
  end

  assign bank_free = !bist_active && !port_merge;
  assign port_read = port_state == PORT_IDLE && port_request && !bist_active;
  assign port_merge = port_state == PORT_READ && port_write;

  // Round robin over the columns
  always_comb begin
    chosen = turn;
    chosen_valid = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (!chosen_valid && want[2'(turn + 2'(i))]) begin
        chosen = 2'(turn + 2'(i));
        chosen_valid = 1'b1;
      end
    end
  end

  always_comb begin
    issue = '0;
    if (chosen_valid && bank_free && !port_read) begin
      issue[chosen] = 1'b1;
    end
  end

  // Code bank port
  always_comb begin
    ram_ce = port_read || port_merge || issue != '0;
    ram_we = port_merge;
    ram_addr = (port_read || port_merge) ? port_index[9:2] : fetch_addr[chosen][9:2];
    for (int lane = 0; lane < 4; lane++) begin
      ram_wdata[32 * lane +: 32] = port_index[1:0] == 2'(lane) ? port_wdata : ram_rdata[32 * lane +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
      arriving <= '0;
    end else begin
      arriving <= issue;
      if (issue != '0) begin
        turn <= chosen + 2'd1;
      end
    end
  end

  // Half a row to the arbiter that asked for it
  always_ff @(posedge clk) begin
    if (issue != '0) begin
      arriving_half <= fetch_addr[chosen][1];
      refill_first <= fetch_addr[chosen][0];
      refill_two <= read_two[chosen];
    end
  end

  assign refill_load = arriving;
  assign refill_data = arriving_half ? ram_rdata[127:64] : ram_rdata[63:0];
  assign refill_taken = start;

  // Columns
  for (genvar c = 0; c < 4; c++) begin : g_column
    always_ff @(posedge clk) begin
      if (rst) begin
        active[c] <= 1'b0;
      end else if (start[c]) begin
        active[c] <= 1'b1;
      end else if (active[c] && fetch_left[c] == 5'd0 && !arriving[c]) begin
        active[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start[c] || issue[c]) begin
        next_addr[c] <= fetch_addr[c] + (issue[c] ? (read_two[c] ? 10'd2 : 10'd1) : 10'd0);
        fetch_left[c] <= fetch_words[c] - (issue[c] ? (read_two[c] ? 5'd2 : 5'd1) : 5'd0);
      end
    end
  end

  // Register port access: a read returns its word as it leaves the bank, and a
  // write puts the merged row back in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_read) begin
            port_state <= PORT_READ;
          end
        end
        PORT_READ: begin
          port_state <= PORT_WAIT_LOW;
        end
        default: begin
          if (!port_request) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  assign port_done = port_state == PORT_READ;
  assign port_rdata = port_write ? 32'd0 : ram_rdata[port_index[1:0] * 32 +: 32];

endmodule
