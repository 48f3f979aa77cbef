// Four-state check that no control output of the array is unknown after reset
`timescale 1ns/1ps
module array_xcheck_tb;

  // Checks start this many clk cycles into the reset, once every flop has seen it
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 12;
  localparam int RUN_CYCLES = 600;

  logic clk;
  logic rp_clk;

  initial begin
    clk = 1'b0;
    forever begin
      #0.625;
      clk = ~clk;
    end
  end

  initial begin
    rp_clk = 1'b0;
    #0.613;
    forever begin
      #4.987;
      rp_clk = ~rp_clk;
    end
  end

  logic        rst_n;
  logic        rp_rst_n;
  logic        rp_req;
  logic        rp_we;
  logic [15:0] rp_addr;
  logic [31:0] rp_wdata;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        rp_err;
  logic        bist_done;
  logic        bist_fail;
  logic        w0_rst_n;
  logic        w1_rst_n;
  logic        e0_rst_n;
  logic        e1_rst_n;
  logic [7:0]  in_credit;
  logic [7:0]  out_valid;
  logic [31:0] out_data [8];

  array_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rp_clk           (rp_clk),
    .rp_rst_n         (rp_rst_n),
    .rp_req           (rp_req),
    .rp_we            (rp_we),
    .rp_addr          (rp_addr),
    .rp_wdata         (rp_wdata),
    .rp_ack           (rp_ack),
    .rp_rdata         (rp_rdata),
    .rp_err           (rp_err),
    .w0_sn_in_data    (32'd0),
    .w0_sn_in_valid   (1'b0),
    .w0_sn_in_credit  (in_credit[0]),
    .w0_sn_out_data   (out_data[0]),
    .w0_sn_out_valid  (out_valid[0]),
    .w0_sn_out_credit (1'b0),
    .w0_dn_in_data    (32'd0),
    .w0_dn_in_valid   (1'b0),
    .w0_dn_in_credit  (in_credit[1]),
    .w0_dn_out_data   (out_data[1]),
    .w0_dn_out_valid  (out_valid[1]),
    .w0_dn_out_credit (1'b0),
    .w1_sn_in_data    (32'd0),
    .w1_sn_in_valid   (1'b0),
    .w1_sn_in_credit  (in_credit[2]),
    .w1_sn_out_data   (out_data[2]),
    .w1_sn_out_valid  (out_valid[2]),
    .w1_sn_out_credit (1'b0),
    .w1_dn_in_data    (32'd0),
    .w1_dn_in_valid   (1'b0),
    .w1_dn_in_credit  (in_credit[3]),
    .w1_dn_out_data   (out_data[3]),
    .w1_dn_out_valid  (out_valid[3]),
    .w1_dn_out_credit (1'b0),
    .e0_sn_in_data    (32'd0),
    .e0_sn_in_valid   (1'b0),
    .e0_sn_in_credit  (in_credit[4]),
    .e0_sn_out_data   (out_data[4]),
    .e0_sn_out_valid  (out_valid[4]),
    .e0_sn_out_credit (1'b0),
    .e0_dn_in_data    (32'd0),
    .e0_dn_in_valid   (1'b0),
    .e0_dn_in_credit  (in_credit[5]),
    .e0_dn_out_data   (out_data[5]),
    .e0_dn_out_valid  (out_valid[5]),
    .e0_dn_out_credit (1'b0),
    .e1_sn_in_data    (32'd0),
    .e1_sn_in_valid   (1'b0),
    .e1_sn_in_credit  (in_credit[6]),
    .e1_sn_out_data   (out_data[6]),
    .e1_sn_out_valid  (out_valid[6]),
    .e1_sn_out_credit (1'b0),
    .e1_dn_in_data    (32'd0),
    .e1_dn_in_valid   (1'b0),
    .e1_dn_in_credit  (in_credit[7]),
    .e1_dn_out_data   (out_data[7]),
    .e1_dn_out_valid  (out_valid[7]),
    .e1_dn_out_credit (1'b0),
    .w0_rst_n         (w0_rst_n),
    .w1_rst_n         (w1_rst_n),
    .e0_rst_n         (e0_rst_n),
    .e1_rst_n         (e1_rst_n),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .bist_mode        (1'b0),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  reg_port_host host (
    .rp_clk(rp_clk), .rp_rst_n(rp_rst_n), .rp_req(rp_req), .rp_we(rp_we), .rp_addr(rp_addr),
    .rp_wdata(rp_wdata), .rp_ack(rp_ack), .rp_rdata(rp_rdata), .rp_err(rp_err)
  );

  bit checking;
  bit rp_checking;
  int unknown;

  // clk-side outputs
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({w0_rst_n, w1_rst_n, e0_rst_n, e1_rst_n})) begin
        $error("link reset outputs unknown: %b%b%b%b", w0_rst_n, w1_rst_n, e0_rst_n, e1_rst_n);
        unknown++;
      end
      if ($isunknown(in_credit)) begin
        $error("link credit outputs unknown: %b", in_credit);
        unknown++;
      end
      if ($isunknown(out_valid)) begin
        $error("link valid outputs unknown: %b", out_valid);
        unknown++;
      end
      if ($isunknown(bist_done) || (bist_done === 1'b1 && $isunknown(bist_fail))) begin
        $error("BIST outputs unknown: done %b fail %b", bist_done, bist_fail);
        unknown++;
      end
    end
  end

  // rp_clk-side outputs; rp_err counts only with rp_ack
  always @(posedge rp_clk) begin
    if (rp_checking) begin
      if ($isunknown(rp_ack) || (rp_ack === 1'b1 && $isunknown(rp_err))) begin
        $error("register port outputs unknown: ack %b err %b", rp_ack, rp_err);
        unknown++;
      end
    end
  end

  initial begin
    logic [31:0] data;
    unknown = 0;
    checking = 1'b0;
    rp_checking = 1'b0;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;

    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    @(posedge rp_clk);
    @(posedge rp_clk);
    @(posedge rp_clk);
    rp_checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.37;
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // one register port write and read, then idle
    host.armed = 1'b1;
    host.write(16'h0004, 32'h1234_5678);
    host.read(16'h0004, data);
    host.read(16'h4000, data);
    repeat (RUN_CYCLES) @(posedge clk);

    if (unknown == 0 && host.errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown outputs, %0d port errors", unknown, host.errors);
    end
    $finish;
  end

endmodule
