// Static router: executes one routing instruction at a time from the routing
// store, moving words from the link input FIFOs and the processor output FIFOs
// to the link outputs and the processor input FIFOs. Each route (one source and
// every destination that names it) fires on its own when its source holds a
// word and all its destinations can take one, and the instruction retires in
// the cycle its last route fires. The store is read at the next address while
// the current instruction runs, so the next one follows without a lost cycle,
// and a miss there waits for a refill of that block.
module sw_router
  import trumpeter_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic              stop,
  input  logic [9:0]        start_pc,
  output logic              running,
  output logic [9:0]        fetch_addr,
  input  logic              fetch_hit,
  input  logic [31:0]       fetch_data,
  output logic              refill_req,
  output logic [9:0]        refill_addr,
  input  logic              refill_ack,
  input  logic [3:0]        rx_valid,
  input  logic [3:0][31:0]  rx_data,
  output logic [3:0]        rx_pop,
  input  logic [3:0]        tx_ready,
  output logic [3:0]        tx_push,
  output logic [3:0][31:0]  tx_data,
  output logic [1:0]        p_in_valid,
  output logic [1:0][31:0]  p_in_data,
  input  logic [1:0]        p_in_pop,
  input  logic [1:0]        p_out_push,
  input  logic [1:0][31:0]  p_out_data,
  output logic [1:0][2:0]   p_out_free
);

  // Ports in crossbar order N E S W P0 P1, a source field holding index + 1
  localparam int PORTS = 6;
  localparam int NEXT_LSB = 18;
  localparam int STOP_BIT = 28;

  typedef enum logic [1:0] {
    REFILL_IDLE,
    REFILL_REQUEST,
    REFILL_WAIT
  } refill_state_e;

  logic              instruction_valid;
  logic [31:0]       instruction;
  logic [9:0]        pc;
  logic [PORTS-1:0]  source_done;
  refill_state_e     refill_state;

  logic [PORTS-1:0][PORTS-1:0] route;
  logic [PORTS-1:0][PORTS-1:0] route_by_source;
  logic [PORTS-1:0]            source_valid;
  logic [PORTS-1:0][31:0]      source_data;
  logic [PORTS-1:0]            destination_ready;
  logic [PORTS-1:0]            needed;
  logic [PORTS-1:0]            blocked;
  logic [PORTS-1:0]            fire;
  logic [PORTS-1:0]            push;
  logic [PORTS-1:0][31:0]      push_data;
  logic                        retire;
  logic                        stopping;
  logic                        load;
  logic                        refill_needed;
  logic [9:0]                  block_base;

  logic [1:0]        p_out_valid;
  logic [1:0][31:0]  p_out_head;
  logic [1:0][2:0]   p_in_free;

  // Route decode, route[destination][source]
  always_comb begin
    for (int d = 0; d < PORTS; d++) begin
      for (int s = 0; s < PORTS; s++) begin
        route[d][s] = instruction_valid && instruction[3*d +: 3] == 3'(s + 1);
        route_by_source[s][d] = route[d][s];
      end
    end
  end

  // Sources and destinations
  assign source_valid = {p_out_valid, rx_valid};
  assign source_data = {p_out_head, rx_data};
  assign destination_ready[3:0] = tx_ready;
  assign destination_ready[4] = p_in_free[0] != 3'd0;
  assign destination_ready[5] = p_in_free[1] != 3'd0;

  // Firing, one decision per source so that a multicast is all or nothing
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      needed[s] = |route_by_source[s];
      blocked[s] = |(route_by_source[s] & ~destination_ready);
      fire[s] = needed[s] && !source_done[s] && source_valid[s] && !blocked[s];
    end
  end

  assign retire = instruction_valid && &(~needed | source_done | fire);
  assign stopping = instruction[STOP_BIT];

  // Crossbar
  always_comb begin
    for (int d = 0; d < PORTS; d++) begin
      push[d] = |(route[d] & fire);
      push_data[d] = '0;
      for (int s = 0; s < PORTS; s++) begin
        push_data[d] = push_data[d] | ({32{route[d][s]}} & source_data[s]);
      end
    end
  end

  assign rx_pop = fire[3:0];
  assign tx_push = push[3:0];
  assign tx_data = push_data[3:0];

  // Sequencing
  assign fetch_addr = pc;
  assign load = running && fetch_hit && (!instruction_valid || (retire && !stopping));

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      instruction_valid <= 1'b0;
      source_done <= '0;
      pc <= '0;
    end else if (stop) begin
      running <= 1'b0;
      instruction_valid <= 1'b0;
      source_done <= '0;
    end else if (start) begin
      running <= 1'b1;
      instruction_valid <= 1'b0;
      source_done <= '0;
      pc <= start_pc;
    end else begin
      if (retire) begin
        source_done <= '0;
      end else begin
        source_done <= source_done | fire;
      end
      if (retire && stopping) begin
        running <= 1'b0;
        instruction_valid <= 1'b0;
      end else if (load) begin
        instruction_valid <= 1'b1;
        pc <= fetch_data[NEXT_LSB +: 10];
      end else if (retire) begin
        instruction_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      instruction <= fetch_data;
    end
  end

  // Refill. The address at pc is certain to execute unless the current
  // instruction stops the router, so its refill starts without waiting for the
  // current instruction to retire.
  assign block_base = pc - 10'(pc % STORE_DEPTH);
  assign refill_needed = running && !fetch_hit && !(instruction_valid && stopping) && !start && !stop;
  assign refill_req = refill_state == REFILL_REQUEST;

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_state <= REFILL_IDLE;
    end else begin
      case (refill_state)
        REFILL_IDLE: begin
          if (refill_needed) begin
            refill_state <= REFILL_REQUEST;
          end
        end
        REFILL_REQUEST: begin
          if (refill_ack) begin
            refill_state <= REFILL_WAIT;
          end
        end
        default: begin
          if (fetch_hit || block_base != refill_addr) begin
            refill_state <= REFILL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (refill_state == REFILL_IDLE && refill_needed) begin
      refill_addr <= block_base;
    end
  end

  // Processor FIFOs
  word_fifo #(
    .DEPTH(PORT_FIFO_DEPTH),
    .WIDTH(32)
  ) u_p0_in (
    .clk       (clk),
    .rst       (rst),
    .push      (push[4]),
    .push_data (push_data[4]),
    .pop       (p_in_pop[0]),
    .head_valid(p_in_valid[0]),
    .head_data (p_in_data[0]),
    .free      (p_in_free[0])
  );

  word_fifo #(
    .DEPTH(PORT_FIFO_DEPTH),
    .WIDTH(32)
  ) u_p1_in (
    .clk       (clk),
    .rst       (rst),
    .push      (push[5]),
    .push_data (push_data[5]),
    .pop       (p_in_pop[1]),
    .head_valid(p_in_valid[1]),
    .head_data (p_in_data[1]),
    .free      (p_in_free[1])
  );

  word_fifo #(
    .DEPTH(PORT_FIFO_DEPTH),
    .WIDTH(32)
  ) u_p0_out (
    .clk       (clk),
    .rst       (rst),
    .push      (p_out_push[0]),
    .push_data (p_out_data[0]),
    .pop       (fire[4]),
    .head_valid(p_out_valid[0]),
    .head_data (p_out_head[0]),
    .free      (p_out_free[0])
  );

  word_fifo #(
    .DEPTH(PORT_FIFO_DEPTH),
    .WIDTH(32)
  ) u_p1_out (
    .clk       (clk),
    .rst       (rst),
    .push      (p_out_push[1]),
    .push_data (p_out_data[1]),
    .pop       (fire[5]),
    .head_valid(p_out_valid[1]),
    .head_data (p_out_head[1]),
    .free      (p_out_free[1])
  );

endmodule
