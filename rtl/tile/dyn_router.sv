// Dynamic wormhole router with five ports (N, E, S, W and the local port).
// An input whose head is a header asks for the output that the header's route
// gives, and each free output grants one such input in round-robin order. The
// header moves in the cycle of its grant, and the output then stays with that
// input until the message's last word has passed, counted from the header's
// length field.
module dyn_router
  import trumpeter_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [1:0]        tile_x,
  input  logic              tile_y,
  input  logic [3:0]        rx_valid,
  input  logic [3:0][31:0]  rx_data,
  output logic [3:0]        rx_pop,
  input  logic [3:0]        tx_ready,
  output logic [3:0]        tx_push,
  output logic [3:0][31:0]  tx_data,
  input  logic              inj_valid,
  input  logic [31:0]       inj_data,
  output logic              inj_ready,
  output logic              ej_valid,
  output logic [31:0]       ej_data,
  input  logic              ej_ready,
  output logic              busy
);

  // Ports in order N E S W local, for inputs and outputs alike
  localparam int PORTS = 5;
  localparam int LENGTH_BITS = HDR_LEN_MSB - HDR_LEN_LSB + 1;

  logic [PORTS-1:0]                  in_valid;
  logic [PORTS-1:0][31:0]            in_data;
  logic [PORTS-1:0]                  out_ready;
  logic [PORTS-1:0][PORTS-1:0]       route;
  logic [PORTS-1:0][PORTS-1:0]       request;
  logic [PORTS-1:0][PORTS-1:0]       held_by;
  logic [PORTS-1:0][PORTS-1:0]       winner;
  logic [PORTS-1:0][PORTS-1:0]       select;
  logic [PORTS-1:0]                  held;
  logic [PORTS-1:0]                  out_valid;
  logic [PORTS-1:0][31:0]            out_data;
  logic [PORTS-1:0]                  move;
  logic [PORTS-1:0]                  header_move;
  logic [PORTS-1:0]                  pop;

  logic [1:0]                        column;
  logic                              row;

  // Per input message state
  logic [PORTS-1:0]                  active;
  logic [PORTS-1:0][PORTS-1:0]       owned;
  logic [PORTS-1:0][LENGTH_BITS-1:0] remaining;

  // The position pins carry the memory network's input budget, so they are
  // registered before they reach the route logic
  always_ff @(posedge clk) begin
    column <= tile_x;
    row <= tile_y;
  end

  assign in_valid = {inj_valid, rx_valid};
  assign in_data = {inj_data, rx_data};
  assign out_ready = {ej_ready, tx_ready};

  // Requests from headers at the input heads
  for (genvar i = 0; i < PORTS; i++) begin : g_input
    dyn_route_compute u_route (
      .tile_x(column),
      .tile_y(row),
      .header(in_data[i]),
      .port  (route[i])
    );
  end

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++) begin
        request[o][i] = in_valid[i] && !active[i] && route[i][o];
        held_by[o][i] = active[i] && owned[i][o];
      end
      held[o] = |held_by[o];
    end
  end

  // One arbiter per output
  for (genvar o = 0; o < PORTS; o++) begin : g_output
    dyn_arbiter #(
      .REQUESTERS(PORTS)
    ) u_arbiter (
      .clk    (clk),
      .rst    (rst),
      .request(request[o]),
      .advance(header_move[o]),
      .grant  (winner[o])
    );
  end

  // Crossbar
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      select[o] = held[o] ? held_by[o] : winner[o];
      out_valid[o] = |(select[o] & in_valid);
      out_data[o] = '0;
      for (int i = 0; i < PORTS; i++) begin
        out_data[o] = out_data[o] | ({32{select[o][i]}} & in_data[i]);
      end
      move[o] = out_valid[o] && out_ready[o];
      header_move[o] = move[o] && !held[o];
    end
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      pop[i] = 1'b0;
      for (int o = 0; o < PORTS; o++) begin
        pop[i] = pop[i] | (select[o][i] && move[o]);
      end
    end
  end

  assign rx_pop = pop[3:0];
  assign inj_ready = pop[4];
  assign tx_push = move[3:0];
  assign tx_data = out_data[3:0];
  assign ej_valid = out_valid[4];
  assign ej_data = out_data[4];

  // Message tracking. The header takes its output and the count of the words
  // behind it, and the output is free again once the last one has moved.
  for (genvar i = 0; i < PORTS; i++) begin : g_message
    logic [LENGTH_BITS-1:0] length;

    assign length = in_data[i][HDR_LEN_MSB:HDR_LEN_LSB];

    always_ff @(posedge clk) begin
      if (rst) begin
        active[i] <= 1'b0;
      end else if (pop[i] && !active[i]) begin
        active[i] <= length != '0;
      end else if (pop[i] && remaining[i] == LENGTH_BITS'(1)) begin
        active[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (pop[i] && !active[i]) begin
        owned[i] <= route[i];
        remaining[i] <= length;
      end else if (pop[i]) begin
        remaining[i] <= remaining[i] - 1'b1;
      end
    end
  end

  assign busy = |active || |in_valid;

endmodule
