// Register port, clk side: decodes the held request and carries it out on the
// bank arbiters, the refill engines or its own status registers. It answers
// with a level acknowledge that stays high until the request falls. After its
// own reset it answers a request that is still high with rp_err, because that
// request began before the reset.
module reg_port_access (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_in_reset,
  input  logic             bist_active,

  // from the rp_clk side
  input  logic             request,
  input  logic             request_we,
  input  logic [15:0]      request_addr,
  input  logic [31:0]      request_wdata,
  output logic             ack,
  output logic             busy,
  output logic [31:0]      result_data,
  output logic             result_err,

  // bank arbiters and refill engines
  output logic [7:0]       bank_request,
  output logic [1:0]       code_request,
  output logic [1:0]       access_kind,
  output logic             access_write,
  output logic [9:0]       access_index,
  output logic [31:0]      access_wdata,
  input  logic [7:0]       bank_done,
  input  logic [7:0][31:0] bank_rdata,
  input  logic [1:0]       code_done,
  input  logic [1:0][31:0] code_rdata,

  // status
  input  logic [7:0]       tile_running,
  input  logic [7:0]       tile_fault,
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic [9:0]       bist_map
);

  localparam logic [1:0] ACCESS_WORD = 2'd0;
  localparam logic [1:0] ACCESS_CONTROL = 2'd1;
  localparam logic [1:0] ACCESS_STREAM = 2'd2;

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    DECODE,
    WAIT_DONE,
    COLLECT,
    DONE
  } state_e;

  state_e      state;
  logic        take;
  logic [15:0] addr;
  logic        write;
  logic        region_data;
  logic        region_code;
  logic        region_control;
  logic        region_stream;
  logic        region_status;
  logic        region_bist;
  logic        refused;
  logic [2:0]  unit;
  logic        side;
  logic        done_seen;
  logic [1:0][31:0] side_data;

  assign take = state == IDLE && request && !port_in_reset;

  always_ff @(posedge clk) begin
    if (take) begin
      addr <= request_addr;
      write <= request_we;
      access_wdata <= request_wdata;
    end
  end

  // Address map
  assign region_data = addr[15:12] == 4'h0;
  assign region_code = addr[15:11] == 5'b0001_0;
  assign region_control = addr[15:7] == 9'h040 && addr[3:2] == 2'b00 && write;
  assign region_stream = addr[15:7] == 9'h060 && addr[3] == 1'b0 && !(write && addr[2:1] == 2'b11);
  assign region_status = addr == 16'h4000 && !write;
  assign region_bist = addr == 16'h4001 && !write;

  // The SRAMs belong to the collars while BIST runs
  assign refused = ((region_data || region_code) && bist_active) ||
                   !(region_data || region_code || region_control || region_stream || region_status || region_bist);

  assign unit = region_data ? addr[11:9] : addr[6:4];

  assign side = region_code ? addr[10] : unit[2];
  assign done_seen = region_code ? code_done[addr[10]] : bank_done[unit];

  // Read data is gathered in two clk cycles, first among the five banks of
  // each side and then between the sides, because a ten-way gather across
  // the die left no margin in one cycle. Each side register follows its
  // banks while the access waits, so it holds the word of the done cycle.
  always_ff @(posedge clk) begin
    if (state == WAIT_DONE) begin
      side_data[0] <= region_code ? code_rdata[0] : bank_rdata[{1'b0, unit[1:0]}];
      side_data[1] <= region_code ? code_rdata[1] : bank_rdata[{1'b1, unit[1:0]}];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SETTLE;
      ack <= 1'b0;
      busy <= 1'b0;
      bank_request <= '0;
      code_request <= '0;
    end else begin
      case (state)
        SETTLE: begin
          if (request) begin
            ack <= 1'b1;
            busy <= 1'b1;
            state <= DONE;
          end else begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (take) begin
            busy <= 1'b1;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (refused || region_status || region_bist) begin
            ack <= 1'b1;
            state <= DONE;
          end else begin
            if (region_code) begin
              code_request[addr[10]] <= 1'b1;
            end else begin
              bank_request[unit] <= 1'b1;
            end
            state <= WAIT_DONE;
          end
        end
        WAIT_DONE: begin
          if (done_seen) begin
            bank_request <= '0;
            code_request <= '0;
            state <= COLLECT;
          end
        end
        COLLECT: begin
          ack <= 1'b1;
          state <= DONE;
        end
        default: begin
          if (!request) begin
            ack <= 1'b0;
            busy <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request fields to the units
  always_comb begin
    access_write = write;
    if (region_data) begin
      access_kind = ACCESS_WORD;
      access_index = {1'b0, addr[8:0]};
    end else if (region_code) begin
      access_kind = ACCESS_WORD;
      access_index = addr[9:0];
    end else if (region_control) begin
      access_kind = ACCESS_CONTROL;
      access_index = {6'd0, addr[3:0]};
    end else begin
      access_kind = ACCESS_STREAM;
      access_index = {7'd0, addr[2:0]};
    end
  end

  // The result is held from the acknowledge until the next access, and is not
  // reset, so a reset cannot change it under a synchronizing acknowledge.
  always_ff @(posedge clk) begin
    if (state == SETTLE && request) begin
      result_data <= '0;
      result_err <= 1'b1;
    end else if (state == DECODE && (refused || region_status || region_bist)) begin
      result_err <= refused;
      if (region_status && !refused) begin
        result_data <= {16'd0, tile_fault, tile_running};
      end else if (region_bist && !refused) begin
        result_data <= {20'd0, bist_map, bist_fail, bist_done};
      end else begin
        result_data <= '0;
      end
    end else if (state == COLLECT) begin
      result_err <= 1'b0;
      result_data <= write ? 32'd0 : side_data[side];
    end
  end

endmodule
