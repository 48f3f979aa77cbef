// Refill engine of one long side. Each of the four columns has a request slot
// and a one-row buffer of four words, which its bank arbiter drains one word a
// cycle into the REFILL_DATA message. The code bank gives one 128-bit row a
// cycle, so a column's next row is read while its last two words drain. A row
// that arrives before its buffer is free waits in the macro's read register,
// and no other access is made until it is taken. Register port accesses go
// ahead of refills, and a write is a read-modify-write of the row.
module refill_engine (
  input  logic              clk,
  input  logic              rst,
  input  logic              bist_active,

  // columns, from and to the bank arbiters
  input  logic [3:0]        refill_valid,
  input  logic [3:0][9:0]   refill_addr,
  input  logic [3:0][4:0]   refill_count,
  output logic [3:0]        refill_taken,
  output logic [3:0]        word_valid,
  output logic [3:0][31:0]  word_data,
  input  logic [3:0]        word_pop,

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

  logic [3:0]              active;
  logic [3:0][9:0]         next_addr;
  logic [3:0][4:0]         fetch_left;
  logic [3:0][127:0]       row;
  logic [3:0][1:0]         head;
  logic [3:0][2:0]         count;
  logic [3:0]              inflight;
  logic [3:0]              pending;
  logic [3:0][1:0]         arriving_first;
  logic [3:0][2:0]         arriving_count;
  logic [1:0]              turn;
  port_state_e             port_state;

  logic [3:0]              start;
  logic [3:0][9:0]         fetch_addr;
  logic [3:0][4:0]         fetch_words;
  logic [3:0][2:0]         row_words;
  logic [3:0][2:0]         count_after_pop;
  logic [3:0]              loadable;
  logic [3:0]              want;
  logic [3:0]              issue;
  logic                    hold_row;
  logic                    bank_free;
  logic                    port_read;
  logic                    port_merge;
  logic [1:0]              chosen;
  logic                    chosen_valid;

  // Column state seen by the issue logic; a new request may issue at once
  for (genvar c = 0; c < 4; c++) begin : g_view
    assign start[c] = refill_valid[c] && !active[c];
    assign fetch_addr[c] = active[c] ? next_addr[c] : refill_addr[c];
    assign fetch_words[c] = active[c] ? fetch_left[c] : refill_count[c];
    assign row_words[c] = (5'(3'd4 - 3'(fetch_addr[c][1:0])) < fetch_words[c]) ? (3'd4 - 3'(fetch_addr[c][1:0])) : fetch_words[c][2:0];
    assign count_after_pop[c] = count[c] - 3'(word_pop[c] && count[c] != 3'd0);
    assign loadable[c] = count_after_pop[c] == 3'd0;
    assign want[c] = (start[c] || active[c]) && fetch_words[c] != 5'd0 && !inflight[c] && !pending[c] &&
                     count_after_pop[c] <= 3'd1;
  end

  // A row that cannot be loaded this cycle must stay in the read register
  always_comb begin
    hold_row = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (pending[c] || (inflight[c] && !loadable[c])) begin
        hold_row = 1'b1;
      end
    end
  end

  assign bank_free = !bist_active && !hold_row;
  assign port_read = port_state == PORT_IDLE && port_request && bank_free;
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
    if (chosen_valid && bank_free && !port_read && port_state != PORT_READ) begin
      issue[chosen] = 1'b1;
    end
  end

  // Code bank port
  always_comb begin
    ram_ce = port_read || port_merge || issue != '0;
    ram_we = port_merge;
    ram_addr = (port_read || port_merge) ? port_index[9:2] : fetch_addr[chosen][9:2];
    ram_wdata = ram_rdata;
    ram_wdata[port_index[1:0] * 32 +: 32] = port_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else if (issue != '0) begin
      turn <= chosen + 2'd1;
    end
  end

  // Columns
  for (genvar c = 0; c < 4; c++) begin : g_column
    always_ff @(posedge clk) begin
      if (rst) begin
        active[c] <= 1'b0;
        inflight[c] <= 1'b0;
        pending[c] <= 1'b0;
        count[c] <= '0;
      end else begin
        inflight[c] <= issue[c];
        if (start[c]) begin
          active[c] <= 1'b1;
        end else if (active[c] && fetch_left[c] == 5'd0 && !inflight[c] && !pending[c] && count_after_pop[c] == 3'd0) begin
          active[c] <= 1'b0;
        end
        if ((inflight[c] || pending[c]) && loadable[c]) begin
          pending[c] <= 1'b0;
          count[c] <= arriving_count[c];
        end else begin
          pending[c] <= pending[c] || inflight[c];
          count[c] <= count_after_pop[c];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start[c] || issue[c]) begin
        next_addr[c] <= fetch_addr[c] + (issue[c] ? 10'(row_words[c]) : 10'd0);
        fetch_left[c] <= fetch_words[c] - (issue[c] ? 5'(row_words[c]) : 5'd0);
      end
      if (issue[c]) begin
        arriving_first[c] <= fetch_addr[c][1:0];
        arriving_count[c] <= row_words[c];
      end
      if ((inflight[c] || pending[c]) && loadable[c]) begin
        row[c] <= ram_rdata;
        head[c] <= arriving_first[c];
      end else if (word_pop[c] && count[c] != 3'd0) begin
        head[c] <= head[c] + 2'd1;
      end
    end

    assign word_valid[c] = count[c] != 3'd0;
    assign word_data[c] = row[c][head[c] * 32 +: 32];
  end

  assign refill_taken = start;

  // Register port access
  always_ff @(posedge clk) begin
    if (rst) begin
      port_state <= PORT_IDLE;
      port_done <= 1'b0;
    end else begin
      port_done <= port_state == PORT_READ;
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

  always_ff @(posedge clk) begin
    if (port_state == PORT_READ) begin
      port_rdata <= ram_rdata[port_index[1:0] * 32 +: 32];
    end
  end

endmodule
