// Compute tile: processor, FPU, static and dynamic routers, network interface
// and both local stores, with eight links. Link stages and the reset register
// run on the free clock, and each unit sits behind its own clock gate, so an
// idle tile stops everything but what takes words in and returns credits.
module tile
  import trumpeter_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] n_sn_in_data,
  input  logic        n_sn_in_valid,
  output logic        n_sn_in_credit,
  output logic [31:0] n_sn_out_data,
  output logic        n_sn_out_valid,
  input  logic        n_sn_out_credit,
  input  logic [31:0] n_dn_in_data,
  input  logic        n_dn_in_valid,
  output logic        n_dn_in_credit,
  output logic [31:0] n_dn_out_data,
  output logic        n_dn_out_valid,
  input  logic        n_dn_out_credit,

  input  logic [31:0] e_sn_in_data,
  input  logic        e_sn_in_valid,
  output logic        e_sn_in_credit,
  output logic [31:0] e_sn_out_data,
  output logic        e_sn_out_valid,
  input  logic        e_sn_out_credit,
  input  logic [31:0] e_dn_in_data,
  input  logic        e_dn_in_valid,
  output logic        e_dn_in_credit,
  output logic [31:0] e_dn_out_data,
  output logic        e_dn_out_valid,
  input  logic        e_dn_out_credit,

  input  logic [31:0] s_sn_in_data,
  input  logic        s_sn_in_valid,
  output logic        s_sn_in_credit,
  output logic [31:0] s_sn_out_data,
  output logic        s_sn_out_valid,
  input  logic        s_sn_out_credit,
  input  logic [31:0] s_dn_in_data,
  input  logic        s_dn_in_valid,
  output logic        s_dn_in_credit,
  output logic [31:0] s_dn_out_data,
  output logic        s_dn_out_valid,
  input  logic        s_dn_out_credit,

  input  logic [31:0] w_sn_in_data,
  input  logic        w_sn_in_valid,
  output logic        w_sn_in_credit,
  output logic [31:0] w_sn_out_data,
  output logic        w_sn_out_valid,
  input  logic        w_sn_out_credit,
  input  logic [31:0] w_dn_in_data,
  input  logic        w_dn_in_valid,
  output logic        w_dn_in_credit,
  output logic [31:0] w_dn_out_data,
  output logic        w_dn_out_valid,
  input  logic        w_dn_out_credit,

  input  logic [1:0]  tile_x,
  input  logic        tile_y,
  output logic        ctl_running,
  output logic        ctl_fault,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset register on the free clock
  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // Unit clocks
  logic clk_core;
  logic clk_fpu;
  logic clk_sw;
  logic clk_dyn;
  logic enable_core;
  logic enable_fpu;
  logic enable_sw;
  logic enable_dyn;

  // Link heads and senders, index N E S W
  logic [3:0]       sn_rx_valid;
  logic [3:0][31:0] sn_rx_data;
  logic [3:0]       sn_rx_pop;
  logic [3:0]       sn_tx_ready;
  logic [3:0]       sn_tx_push;
  logic [3:0][31:0] sn_tx_data;
  logic [3:0]       dn_rx_valid;
  logic [3:0][31:0] dn_rx_data;
  logic [3:0]       dn_rx_pop;
  logic [3:0]       dn_tx_ready;
  logic [3:0]       dn_tx_push;
  logic [3:0][31:0] dn_tx_data;

  // Core and FPU
  logic              core_running;
  logic              core_fault;
  logic [9:0]        ifetch_addr;
  logic              ifetch_hit;
  logic [31:0]       ifetch_data;
  logic              core_refill_req;
  logic [9:0]        core_refill_addr;
  logic              core_refill_ack;
  logic [1:0]        p_in_valid;
  logic [1:0][31:0]  p_in_data;
  logic [1:0]        p_in_pop;
  logic [1:0]        p_out_push;
  logic [1:0][31:0]  p_out_data;
  logic [1:0][2:0]   p_out_free;
  logic              mem_valid;
  logic              mem_store;
  logic [31:0]       mem_addr;
  logic [31:0]       mem_wdata;
  logic [3:0]        mem_mask;
  logic              mem_ready;
  logic              load_valid;
  logic [31:0]       load_data;
  logic              stores_pending;
  logic              bw_push;
  logic [31:0]       bw_data;
  logic              bw_full;
  logic              cmd_push;
  logic [31:0]       cmd_data;
  logic              cmd_full;
  logic              br_valid;
  logic [31:0]       br_data;
  logic              br_pop;
  logic              done_valid;
  logic [31:0]       done_data;
  logic              done_pop;
  logic              fpu_valid;
  fpu_op_e           fpu_op;
  logic [2:0]        fpu_rm;
  logic [31:0]       fpu_a;
  logic [31:0]       fpu_b;
  logic [31:0]       fpu_c;
  logic [5:0]        fpu_tag;
  logic              fpu_ready;
  logic              fpu_busy;
  logic              fpu_out_valid;
  logic [31:0]       fpu_out_result;
  logic [4:0]        fpu_out_flags;
  logic [5:0]        fpu_out_tag;

  // Static router and its store
  logic              router_running;
  logic [9:0]        rfetch_addr;
  logic              rfetch_hit;
  logic [31:0]       rfetch_data;
  logic              router_refill_req;
  logic [9:0]        router_refill_addr;
  logic              router_refill_ack;

  // Network interface
  logic              inj_valid;
  logic [31:0]       inj_data;
  logic              inj_ready;
  logic              ej_valid;
  logic [31:0]       ej_data;
  logic              ej_ready;
  logic              dyn_busy;
  logic              net_if_busy;
  logic              ifill_start;
  logic              rfill_start;
  logic [9:0]        fill_base;
  logic              ifill_valid;
  logic              rfill_valid;
  logic [31:0]       fill_data;
  logic              ifill_active;
  logic              rfill_active;
  logic              core_start;
  logic              core_stop;
  logic [11:0]       core_start_pc;
  logic              router_start;
  logic              router_stop;
  logic [9:0]        router_start_pc;

  // Gate enables, each open through its unit's reset and in test mode. The
  // core asks for a refill only while it runs, so its request, which is
  // combinational, stays out of the enables.
  assign enable_core = rst | scan_mode | core_running | core_start
                     | ifill_start | ifill_valid | ifill_active;
  assign enable_fpu = rst | scan_mode | fpu_busy | fpu_valid;
  assign enable_sw = rst | scan_mode | router_running | core_running | router_start | core_start
                   | router_refill_req | rfill_start | rfill_valid | rfill_active;
  assign enable_dyn = rst | scan_mode | core_running | dyn_busy | net_if_busy | (|dn_rx_valid)
                    | router_refill_req;

  clock_gate u_gate_core (
    .clk        (clk),
    .enable     (enable_core),
    .test_enable(scan_en),
    .clk_gated  (clk_core)
  );

  clock_gate u_gate_fpu (
    .clk        (clk),
    .enable     (enable_fpu),
    .test_enable(scan_en),
    .clk_gated  (clk_fpu)
  );

  clock_gate u_gate_sw (
    .clk        (clk),
    .enable     (enable_sw),
    .test_enable(scan_en),
    .clk_gated  (clk_sw)
  );

  clock_gate u_gate_dyn (
    .clk        (clk),
    .enable     (enable_dyn),
    .test_enable(scan_en),
    .clk_gated  (clk_dyn)
  );

  // Static links
  link_rx u_rx_n_sn (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (n_sn_in_valid),
    .in_data   (n_sn_in_data),
    .in_credit (n_sn_in_credit),
    .head_valid(sn_rx_valid[0]),
    .head_data (sn_rx_data[0]),
    .pop       (sn_rx_pop[0])
  );

  link_rx u_rx_e_sn (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (e_sn_in_valid),
    .in_data   (e_sn_in_data),
    .in_credit (e_sn_in_credit),
    .head_valid(sn_rx_valid[1]),
    .head_data (sn_rx_data[1]),
    .pop       (sn_rx_pop[1])
  );

  link_rx u_rx_s_sn (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (s_sn_in_valid),
    .in_data   (s_sn_in_data),
    .in_credit (s_sn_in_credit),
    .head_valid(sn_rx_valid[2]),
    .head_data (sn_rx_data[2]),
    .pop       (sn_rx_pop[2])
  );

  link_rx u_rx_w_sn (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (w_sn_in_valid),
    .in_data   (w_sn_in_data),
    .in_credit (w_sn_in_credit),
    .head_valid(sn_rx_valid[3]),
    .head_data (sn_rx_data[3]),
    .pop       (sn_rx_pop[3])
  );

  link_tx u_tx_n_sn (
    .clk       (clk),
    .rst       (rst),
    .out_valid (n_sn_out_valid),
    .out_data  (n_sn_out_data),
    .out_credit(n_sn_out_credit),
    .ready     (sn_tx_ready[0]),
    .push      (sn_tx_push[0]),
    .data      (sn_tx_data[0])
  );

  link_tx u_tx_e_sn (
    .clk       (clk),
    .rst       (rst),
    .out_valid (e_sn_out_valid),
    .out_data  (e_sn_out_data),
    .out_credit(e_sn_out_credit),
    .ready     (sn_tx_ready[1]),
    .push      (sn_tx_push[1]),
    .data      (sn_tx_data[1])
  );

  link_tx u_tx_s_sn (
    .clk       (clk),
    .rst       (rst),
    .out_valid (s_sn_out_valid),
    .out_data  (s_sn_out_data),
    .out_credit(s_sn_out_credit),
    .ready     (sn_tx_ready[2]),
    .push      (sn_tx_push[2]),
    .data      (sn_tx_data[2])
  );

  link_tx u_tx_w_sn (
    .clk       (clk),
    .rst       (rst),
    .out_valid (w_sn_out_valid),
    .out_data  (w_sn_out_data),
    .out_credit(w_sn_out_credit),
    .ready     (sn_tx_ready[3]),
    .push      (sn_tx_push[3]),
    .data      (sn_tx_data[3])
  );

  // Dynamic links
  link_rx u_rx_n_dn (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (n_dn_in_valid),
    .in_data   (n_dn_in_data),
    .in_credit (n_dn_in_credit),
    .head_valid(dn_rx_valid[0]),
    .head_data (dn_rx_data[0]),
    .pop       (dn_rx_pop[0])
  );

  link_rx u_rx_e_dn (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (e_dn_in_valid),
    .in_data   (e_dn_in_data),
    .in_credit (e_dn_in_credit),
    .head_valid(dn_rx_valid[1]),
    .head_data (dn_rx_data[1]),
    .pop       (dn_rx_pop[1])
  );

  link_rx u_rx_s_dn (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (s_dn_in_valid),
    .in_data   (s_dn_in_data),
    .in_credit (s_dn_in_credit),
    .head_valid(dn_rx_valid[2]),
    .head_data (dn_rx_data[2]),
    .pop       (dn_rx_pop[2])
  );

  link_rx u_rx_w_dn (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (w_dn_in_valid),
    .in_data   (w_dn_in_data),
    .in_credit (w_dn_in_credit),
    .head_valid(dn_rx_valid[3]),
    .head_data (dn_rx_data[3]),
    .pop       (dn_rx_pop[3])
  );

  link_tx u_tx_n_dn (
    .clk       (clk),
    .rst       (rst),
    .out_valid (n_dn_out_valid),
    .out_data  (n_dn_out_data),
    .out_credit(n_dn_out_credit),
    .ready     (dn_tx_ready[0]),
    .push      (dn_tx_push[0]),
    .data      (dn_tx_data[0])
  );

  link_tx u_tx_e_dn (
    .clk       (clk),
    .rst       (rst),
    .out_valid (e_dn_out_valid),
    .out_data  (e_dn_out_data),
    .out_credit(e_dn_out_credit),
    .ready     (dn_tx_ready[1]),
    .push      (dn_tx_push[1]),
    .data      (dn_tx_data[1])
  );

  link_tx u_tx_s_dn (
    .clk       (clk),
    .rst       (rst),
    .out_valid (s_dn_out_valid),
    .out_data  (s_dn_out_data),
    .out_credit(s_dn_out_credit),
    .ready     (dn_tx_ready[2]),
    .push      (dn_tx_push[2]),
    .data      (dn_tx_data[2])
  );

  link_tx u_tx_w_dn (
    .clk       (clk),
    .rst       (rst),
    .out_valid (w_dn_out_valid),
    .out_data  (w_dn_out_data),
    .out_credit(w_dn_out_credit),
    .ready     (dn_tx_ready[3]),
    .push      (dn_tx_push[3]),
    .data      (dn_tx_data[3])
  );

  // Processor and its instruction store
  core u_core (
    .clk           (clk_core),
    .rst           (rst),
    .start         (core_start),
    .stop          (core_stop),
    .start_pc      (core_start_pc),
    .running       (core_running),
    .fault         (core_fault),
    .fetch_addr    (ifetch_addr),
    .fetch_hit     (ifetch_hit),
    .fetch_data    (ifetch_data),
    .refill_req    (core_refill_req),
    .refill_addr   (core_refill_addr),
    .refill_ack    (core_refill_ack),
    .p_in_valid    (p_in_valid),
    .p_in_data     (p_in_data),
    .p_in_pop      (p_in_pop),
    .p_out_push    (p_out_push),
    .p_out_data    (p_out_data),
    .p_out_free    (p_out_free),
    .mem_valid     (mem_valid),
    .mem_store     (mem_store),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_mask      (mem_mask),
    .mem_ready     (mem_ready),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .stores_pending(stores_pending),
    .bw_push       (bw_push),
    .bw_data       (bw_data),
    .bw_full       (bw_full),
    .cmd_push      (cmd_push),
    .cmd_data      (cmd_data),
    .cmd_full      (cmd_full),
    .br_valid      (br_valid),
    .br_data       (br_data),
    .br_pop        (br_pop),
    .done_valid    (done_valid),
    .done_data     (done_data),
    .done_pop      (done_pop),
    .fpu_valid     (fpu_valid),
    .fpu_op        (fpu_op),
    .fpu_rm        (fpu_rm),
    .fpu_a         (fpu_a),
    .fpu_b         (fpu_b),
    .fpu_c         (fpu_c),
    .fpu_tag       (fpu_tag),
    .fpu_ready     (fpu_ready),
    .fpu_out_valid (fpu_out_valid),
    .fpu_out_result(fpu_out_result),
    .fpu_out_flags (fpu_out_flags),
    .fpu_out_tag   (fpu_out_tag)
  );

  local_store u_istore (
    .clk        (clk_core),
    .rst        (rst),
    .read_addr  (ifetch_addr),
    .read_hit   (ifetch_hit),
    .read_data  (ifetch_data),
    .fill_start (ifill_start),
    .fill_base  (fill_base),
    .fill_valid (ifill_valid),
    .fill_data  (fill_data),
    .fill_active(ifill_active)
  );

  fpu u_fpu (
    .clk       (clk_fpu),
    .rst       (rst),
    .in_valid  (fpu_valid),
    .in_op     (fpu_op),
    .in_rm     (fpu_rm),
    .in_a      (fpu_a),
    .in_b      (fpu_b),
    .in_c      (fpu_c),
    .in_tag    (fpu_tag),
    .in_ready  (fpu_ready),
    .busy      (fpu_busy),
    .out_valid (fpu_out_valid),
    .out_result(fpu_out_result),
    .out_flags (fpu_out_flags),
    .out_tag   (fpu_out_tag)
  );

  // Static router and its routing store
  sw_router u_sw_router (
    .clk        (clk_sw),
    .rst        (rst),
    .start      (router_start),
    .stop       (router_stop),
    .start_pc   (router_start_pc),
    .running    (router_running),
    .fetch_addr (rfetch_addr),
    .fetch_hit  (rfetch_hit),
    .fetch_data (rfetch_data),
    .refill_req (router_refill_req),
    .refill_addr(router_refill_addr),
    .refill_ack (router_refill_ack),
    .rx_valid   (sn_rx_valid),
    .rx_data    (sn_rx_data),
    .rx_pop     (sn_rx_pop),
    .tx_ready   (sn_tx_ready),
    .tx_push    (sn_tx_push),
    .tx_data    (sn_tx_data),
    .p_in_valid (p_in_valid),
    .p_in_data  (p_in_data),
    .p_in_pop   (p_in_pop),
    .p_out_push (p_out_push),
    .p_out_data (p_out_data),
    .p_out_free (p_out_free)
  );

  local_store u_rstore (
    .clk        (clk_sw),
    .rst        (rst),
    .read_addr  (rfetch_addr),
    .read_hit   (rfetch_hit),
    .read_data  (rfetch_data),
    .fill_start (rfill_start),
    .fill_base  (fill_base),
    .fill_valid (rfill_valid),
    .fill_data  (fill_data),
    .fill_active(rfill_active)
  );

  // Dynamic router and network interface
  dyn_router u_dyn_router (
    .clk      (clk_dyn),
    .rst      (rst),
    .tile_x   (tile_x),
    .tile_y   (tile_y),
    .rx_valid (dn_rx_valid),
    .rx_data  (dn_rx_data),
    .rx_pop   (dn_rx_pop),
    .tx_ready (dn_tx_ready),
    .tx_push  (dn_tx_push),
    .tx_data  (dn_tx_data),
    .inj_valid(inj_valid),
    .inj_data (inj_data),
    .inj_ready(inj_ready),
    .ej_valid (ej_valid),
    .ej_data  (ej_data),
    .ej_ready (ej_ready),
    .busy     (dyn_busy)
  );

  net_if u_net_if (
    .clk               (clk_dyn),
    .rst               (rst),
    .tile_x            (tile_x),
    .tile_y            (tile_y),
    .inj_valid         (inj_valid),
    .inj_data          (inj_data),
    .inj_ready         (inj_ready),
    .ej_valid          (ej_valid),
    .ej_data           (ej_data),
    .ej_ready          (ej_ready),
    .mem_valid         (mem_valid),
    .mem_store         (mem_store),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_mask          (mem_mask),
    .mem_ready         (mem_ready),
    .load_valid        (load_valid),
    .load_data         (load_data),
    .stores_pending    (stores_pending),
    .bw_push           (bw_push),
    .bw_data           (bw_data),
    .bw_full           (bw_full),
    .cmd_push          (cmd_push),
    .cmd_data          (cmd_data),
    .cmd_full          (cmd_full),
    .br_valid          (br_valid),
    .br_data           (br_data),
    .br_pop            (br_pop),
    .done_valid        (done_valid),
    .done_data         (done_data),
    .done_pop          (done_pop),
    .core_refill_req   (core_refill_req),
    .core_refill_addr  (core_refill_addr),
    .core_refill_ack   (core_refill_ack),
    .router_refill_req (router_refill_req),
    .router_refill_addr(router_refill_addr),
    .router_refill_ack (router_refill_ack),
    .ifill_start       (ifill_start),
    .rfill_start       (rfill_start),
    .fill_base         (fill_base),
    .ifill_valid       (ifill_valid),
    .rfill_valid       (rfill_valid),
    .fill_data         (fill_data),
    .core_start        (core_start),
    .core_stop         (core_stop),
    .core_start_pc     (core_start_pc),
    .router_start      (router_start),
    .router_stop       (router_stop),
    .router_start_pc   (router_start_pc),
    .busy              (net_if_busy)
  );

  // Status to the top, from registers on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_running <= 1'b0;
      ctl_fault <= 1'b0;
    end else begin
      ctl_running <= core_running;
      ctl_fault <= core_fault;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
