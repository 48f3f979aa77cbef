// Stream engine of one data bank on its tile's N static link. The write stream
// takes words from the tile into a ring over its region, pairing an even word
// with the odd one after it into one 64-bit write. An even word whose partner
// has not come by the next cycle is written alone by read-modify-write, so no
// word waits outside the bank. The read stream sends a ring of words to the
// tile, reading a pair every second cycle. In follow mode it reads the write
// region as a FIFO, by single words where only one is written. Reads go first,
// and a pair write that loses its cycle keeps its odd word in a register and
// goes next, so neither stream drops a link cycle to the other. The link stages
// run on the free clock and the rest on the arbiter's gated core clock.
module stream_engine (
  input  logic        clk,
  input  logic        clk_core,
  input  logic        rst,
  input  logic        scan_en,
  output logic        busy,

  // tile's N static link
  input  logic [31:0] from_tile_data,
  input  logic        from_tile_valid,
  output logic        from_tile_credit,
  output logic [31:0] to_tile_data,
  output logic        to_tile_valid,
  input  logic        to_tile_credit,

  // registers
  input  logic        reg_write,
  input  logic [2:0]  reg_select,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // bank
  output logic        bank_request,
  output logic        bank_write,
  output logic        bank_lock,
  output logic [7:0]  bank_row,
  output logic [63:0] bank_wdata,
  input  logic        bank_grant,
  input  logic [63:0] bank_rdata
);

  localparam logic [2:0] RD_BASE = 3'd0;
  localparam logic [2:0] RD_LEN = 3'd1;
  localparam logic [2:0] RD_CTL = 3'd2;
  localparam logic [2:0] WR_BASE = 3'd3;
  localparam logic [2:0] WR_LEN = 3'd4;
  localparam logic [2:0] WR_CTL = 3'd5;
  localparam logic [2:0] RD_COUNT = 3'd6;
  localparam logic [2:0] WR_COUNT = 3'd7;

  // Registers; bases and lengths are kept in pairs of words
  logic [7:0]  rd_base;
  logic [8:0]  rd_len;
  logic        rd_enable;
  logic        rd_follow;
  logic [7:0]  wr_base;
  logic [8:0]  wr_len;
  logic        wr_enable;
  logic [15:0] rd_count;
  logic [15:0] wr_count;

  // Write stream
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_pop;
  logic [8:0]  wr_offset;
  logic        held_valid;
  logic        held_written;
  logic [31:0] held_data;
  logic        odd_valid;
  logic [31:0] odd_data;
  logic        odd_take;
  logic        pair_written;
  logic        even_take;
  logic        waited;
  logic        merge_write;
  logic [9:0]  fill;
  logic [8:0]  wr_address;
  logic        want_pair;
  logic        want_single;
  logic [1:0]  wr_added;

  // Read stream
  logic [8:0]  rd_offset;
  logic [7:0]  region_base;
  logic [8:0]  region_len;
  logic [8:0]  rd_address;
  logic        rd_two;
  logic        want_read;
  logic        read_arriving;
  logic        arriving_first;
  logic        arriving_two;
  logic        buffer_valid;
  logic [31:0] buffer_data;
  logic        buffer_empty_next;
  logic        tx_ready;
  logic        tx_push;

  // Choice between the streams
  logic        pick_write;
  logic        pick_read;
  logic        write_granted;
  logic        read_granted;
  logic        rd_start;
  logic        wr_start;

  assign rd_start = reg_write && reg_select == RD_CTL && reg_wdata[0] && !rd_enable;
  assign wr_start = reg_write && reg_select == WR_CTL && reg_wdata[0] && !wr_enable;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      rd_base <= '0;
      rd_len <= '0;
      rd_enable <= 1'b0;
      rd_follow <= 1'b0;
      wr_base <= '0;
      wr_len <= '0;
      wr_enable <= 1'b0;
    end else if (reg_write) begin
      case (reg_select)
        RD_BASE: rd_base <= reg_wdata[8:1];
        RD_LEN: rd_len <= reg_wdata[9:1];
        RD_CTL: begin
          rd_enable <= reg_wdata[0];
          rd_follow <= reg_wdata[1];
        end
        WR_BASE: wr_base <= reg_wdata[8:1];
        WR_LEN: wr_len <= reg_wdata[9:1];
        WR_CTL: wr_enable <= reg_wdata[0];
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (reg_select)
      RD_BASE: reg_rdata = {23'd0, rd_base, 1'b0};
      RD_LEN: reg_rdata = {22'd0, rd_len, 1'b0};
      RD_CTL: reg_rdata = {30'd0, rd_follow, rd_enable};
      WR_BASE: reg_rdata = {23'd0, wr_base, 1'b0};
      WR_LEN: reg_rdata = {22'd0, wr_len, 1'b0};
      WR_CTL: reg_rdata = {31'd0, wr_enable};
      RD_COUNT: reg_rdata = {16'd0, rd_count};
      default: reg_rdata = {16'd0, wr_count};
    endcase
  end

  // Words from the tile
  link_receiver u_write_rx (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (from_tile_valid),
    .in_data   (from_tile_data),
    .in_credit (from_tile_credit),
    .head_valid(head_valid),
    .head_data (head_data),
    .pop       (head_pop)
  );

  // Write stream: hold the even word, write it with its odd partner, which
  // comes from the FIFO head or from the odd register after a lost cycle
  assign wr_address = {wr_base, 1'b0} + wr_offset;
  assign want_pair = held_valid && (odd_valid || (wr_enable && head_valid)) &&
                     (!rd_follow || 10'(fill) + (held_written ? 10'd1 : 10'd2) <= {wr_len, 1'b0} || wr_len == '0);
  assign want_single = held_valid && !held_written && !odd_valid && !head_valid && (waited || !wr_enable) &&
                       !merge_write && (!rd_follow || fill < {wr_len, 1'b0} || wr_len == '0);
  assign pair_written = write_granted && !merge_write && want_pair;
  assign even_take = wr_enable && head_valid && (!held_valid || (pair_written && odd_valid));
  assign odd_take = want_pair && !odd_valid && !pair_written;
  assign head_pop = even_take || odd_take || (pair_written && !odd_valid);

  // Words committed this cycle, for the counts and the FIFO fill
  always_comb begin
    wr_added = 2'd0;
    if (write_granted && merge_write) begin
      wr_added = 2'd1;
    end else if (pair_written) begin
      wr_added = held_written ? 2'd1 : 2'd2;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst || wr_start) begin
      held_valid <= 1'b0;
      held_written <= 1'b0;
      waited <= 1'b0;
      merge_write <= 1'b0;
      odd_valid <= 1'b0;
      wr_offset <= '0;
    end else begin
      waited <= held_valid && !head_valid;
      merge_write <= write_granted && want_single && !merge_write;
      if (pair_written) begin
        wr_offset <= (10'(wr_offset) + 10'd2 == {wr_len, 1'b0}) ? 9'd0 : wr_offset + 9'd2;
      end
      if (even_take) begin
        held_valid <= 1'b1;
        held_written <= 1'b0;
      end else if (pair_written) begin
        held_valid <= 1'b0;
      end else if (write_granted && merge_write) begin
        held_written <= 1'b1;
      end
      if (odd_take) begin
        odd_valid <= 1'b1;
      end else if (pair_written) begin
        odd_valid <= 1'b0;
      end
    end
  end

  // A pair written from the odd register makes room for the next even word in
  // the same cycle. These words load under their own enables, which synthesis
  // gates, so they stay on the free clock.
  always_ff @(posedge clk) begin
    if (even_take) begin
      held_data <= head_data;
    end
    if (odd_take) begin
      odd_data <= head_data;
    end
  end

  // Read stream
  assign region_base = rd_follow ? wr_base : rd_base;
  assign region_len = rd_follow ? wr_len : rd_len;
  assign rd_address = {region_base, 1'b0} + rd_offset;
  assign rd_two = !rd_offset[0] && (!rd_follow || fill >= 10'd2);
  assign want_read = rd_enable && buffer_empty_next && (!rd_follow || fill != 10'd0);

  always_ff @(posedge clk_core) begin
    if (rst || rd_start) begin
      rd_offset <= '0;
    end else if (read_granted) begin
      if (10'(rd_offset) + (rd_two ? 10'd2 : 10'd1) == {region_len, 1'b0}) begin
        rd_offset <= '0;
      end else begin
        rd_offset <= rd_offset + (rd_two ? 9'd2 : 9'd1);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      read_arriving <= 1'b0;
    end else begin
      read_arriving <= read_granted;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_granted) begin
      arriving_first <= rd_offset[0];
      arriving_two <= rd_two;
    end
  end

  // Occupancy of a followed region: words written less words read
  always_ff @(posedge clk_core) begin
    if (rst || wr_start) begin
      fill <= '0;
    end else begin
      fill <= fill + 10'(wr_added) - ((read_granted && rd_follow) ? (rd_two ? 10'd2 : 10'd1) : 10'd0);
    end
  end

  // Counts since each stream was enabled
  always_ff @(posedge clk_core) begin
    if (rst || wr_start) begin
      wr_count <= '0;
    end else begin
      wr_count <= wr_count + 16'(wr_added);
    end
  end

  // Free clock, as the held words
  always_ff @(posedge clk) begin
    if (rst || rd_start) begin
      rd_count <= '0;
    end else if (tx_push) begin
      rd_count <= rd_count + 16'd1;
    end
  end

  pair_buffer u_read_buffer (
    .clk       (clk_core),
    .clk_row   (clk),
    .rst       (rst),
    .load      (read_arriving),
    .load_row  (bank_rdata),
    .load_first(arriving_first),
    .load_two  (arriving_two),
    .head_valid(buffer_valid),
    .head_data (buffer_data),
    .pop       (tx_push),
    .empty_next(buffer_empty_next)
  );

  assign tx_push = buffer_valid && tx_ready;

  link_tx u_read_tx (
    .clk       (clk),
    .rst       (rst),
    .out_valid (to_tile_valid),
    .out_data  (to_tile_data),
    .out_credit(to_tile_credit),
    .ready     (tx_ready),
    .push      (tx_push),
    .data      (buffer_data)
  );

  // One bank request a cycle. The write half of a read-modify-write is granted
  // by the arbiter without asking. Otherwise the read goes first, because its
  // buffer runs dry if it waits, while a pair write that waits moves its odd
  // word into the odd register and goes in the next cycle.
  assign pick_write = merge_write || ((want_pair || want_single) && (odd_valid || !want_read));
  assign pick_read = !pick_write && want_read;
  assign write_granted = bank_grant && pick_write;
  assign read_granted = bank_grant && pick_read;

  assign bank_request = pick_write || pick_read;
  assign bank_write = merge_write || (pick_write && want_pair);
  assign bank_lock = pick_write && !merge_write && !want_pair && want_single;
  assign bank_row = pick_write ? wr_address[8:1] : rd_address[8:1];
  assign bank_wdata = merge_write ? {bank_rdata[63:32], held_data} : {odd_valid ? odd_data : head_data, held_data};

  // Work in hand, for the arbiter's clock gate. Words waiting at the FIFO head
  // count only once the write stream is enabled, which is already a term.
  assign busy = rd_enable | wr_enable | held_valid | odd_valid | waited | merge_write | read_arriving | buffer_valid;

endmodule
