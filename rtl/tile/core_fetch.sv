// Fetch stage: the pc, static prediction, jal folding and the refill request.
// The store is read combinationally, so the word fetched in a cycle is
// predecoded at once, and a jal or a backward branch sends the next fetch to its
// target. A redirect from EX is registered and fetched from in the next cycle.
// The fold register remembers the last jal x0 fetched, and a later fetch of the
// word before it goes straight to the jal's target. A miss asks for a refill
// only once no older instruction can redirect fetch, in the cycle it is seen,
// and holds the request until the network interface takes it.
module core_fetch
  import trumpeter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        running,
  input  logic        start,
  input  logic        clear,
  input  logic [9:0]  start_addr,
  output logic [9:0]  fetch_addr,
  input  logic        fetch_hit,
  input  logic [31:0] fetch_data,
  output logic        refill_req,
  output logic [9:0]  refill_addr,
  input  logic        refill_ack,
  input  logic        redirect,
  input  logic [9:0]  redirect_addr,
  input  logic        older_may_redirect,
  input  logic        decode_ready,
  output logic        decode_valid,
  output logic [31:0] decode_instr,
  output logic [9:0]  decode_pc,
  output logic        redirect_pending
);

  logic [9:0] pc;
  logic [9:0] redirect_target;
  logic [9:0] current;
  logic       fire;
  logic       is_jal;
  logic       is_backward_branch;
  logic [9:0] jal_target;
  logic [9:0] branch_target;
  logic [9:0] next_pc;
  logic       fold_valid;
  logic [9:0] fold_from;
  logic [9:0] fold_to;
  logic       fold_here;
  logic       fold_capture;
  logic       refill_held;
  logic [9:0] held_addr;
  logic       refill_wait;
  logic       request;

  // Redirect from EX, fetched from in the cycle after
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      redirect_pending <= 1'b0;
    end else begin
      redirect_pending <= redirect;
    end
  end

  always_ff @(posedge clk) begin
    redirect_target <= redirect_addr;
  end

  assign current = redirect_pending ? redirect_target : pc;
  assign fetch_addr = current;
  assign fire = running & fetch_hit & decode_ready;

  // Predecode of the fetched word
  assign is_jal = (fetch_data[6:0] == 7'b1101111);
  assign is_backward_branch = (fetch_data[6:0] == 7'b1100011) & fetch_data[31];
  assign jal_target = current + {fetch_data[20], fetch_data[30:22]};
  assign branch_target = current + {fetch_data[7], fetch_data[30:25], fetch_data[11:9]};
  assign fold_here = fold_valid & (current == fold_from);

  always_comb begin
    if (is_jal) begin
      next_pc = jal_target;
    end else if (is_backward_branch) begin
      next_pc = branch_target;
    end else if (fold_here) begin
      next_pc = fold_to;
    end else begin
      next_pc = current + 10'd1;
    end
  end

  // Program counter
  always_ff @(posedge clk) begin
    if (rst) begin
      pc <= 10'd0;
    end else if (start) begin
      pc <= start_addr;
    end else if (fire) begin
      pc <= next_pc;
    end else begin
      pc <= current;
    end
  end

  // Fetch to decode register
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      decode_valid <= 1'b0;
    end else if (decode_ready) begin
      decode_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      decode_instr <= fetch_data;
      decode_pc <= current;
    end
  end

  // Refill request on the retiring path. It goes out in the cycle of the miss,
  // which saves a cycle of every refill, and is held if not taken at once. A
  // cycle that clears the pipeline asks for nothing, as the held request is
  // dropped too.
  assign request = running & ~clear & ~fetch_hit & ~refill_held & ~refill_wait & ~older_may_redirect;
  assign refill_req = request | refill_held;
  assign refill_addr = refill_held ? held_addr : current - (current % 10'(STORE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      refill_held <= 1'b0;
      refill_wait <= 1'b0;
    end else if (refill_req & refill_ack) begin
      refill_held <= 1'b0;
      refill_wait <= 1'b1;
    end else if (request) begin
      refill_held <= 1'b1;
    end else if (fetch_hit | redirect_pending) begin
      refill_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_addr <= 10'd0;
    end else if (request) begin
      held_addr <= refill_addr;
    end
  end

  // Fold register, emptied by every refill because the jal may be gone. A jal
  // with bit 1 of its offset set is never folded, since it must stop the core.
  assign fold_capture = fire & is_jal & (fetch_data[11:7] == 5'd0) & ~fetch_data[21];

  always_ff @(posedge clk) begin
    if (rst | clear | request) begin
      fold_valid <= 1'b0;
    end else if (fold_capture) begin
      fold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_capture) begin
      fold_from <= current - 10'd1;
      fold_to <= jal_target;
    end
  end

endmodule
