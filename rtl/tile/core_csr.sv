// Floating-point CSRs (fflags, frm, fcsr) and the cycle counter
module core_csr (
  input  logic        clk,
  input  logic        rst,
  input  logic        running,
  input  logic        start,
  input  logic [4:0]  read_select,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [2:0]  write_select,
  input  logic [7:0]  write_data,
  input  logic        flags_valid,
  input  logic [4:0]  flags,
  output logic [2:0]  rounding_mode
);

  logic [4:0]  fflags;
  logic [2:0]  frm;
  logic [63:0] cycle;
  logic [4:0]  fflags_written;
  logic [2:0]  frm_written;

  // Writes from EX, flags from returning FPU results
  always_comb begin
    fflags_written = fflags;
    frm_written = frm;
    if (write_enable & write_select[0]) begin
      fflags_written = write_data[4:0];
    end
    if (write_enable & write_select[1]) begin
      frm_written = write_data[2:0];
    end
    if (write_enable & write_select[2]) begin
      fflags_written = write_data[4:0];
      frm_written = write_data[7:5];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fflags <= 5'd0;
      frm <= 3'd0;
    end else begin
      fflags <= fflags_written | (flags & {5{flags_valid}});
      frm <= frm_written;
    end
  end

  // Cycle counter, cleared by start and counting while the core runs
  always_ff @(posedge clk) begin
    if (rst | start) begin
      cycle <= 64'd0;
    end else if (running) begin
      cycle <= cycle + 64'd1;
    end
  end

  // Read in ID
  always_comb begin
    read_data = 32'd0;
    if (read_select[0]) begin
      read_data = {27'd0, fflags};
    end
    if (read_select[1]) begin
      read_data = {29'd0, frm};
    end
    if (read_select[2]) begin
      read_data = {24'd0, frm, fflags};
    end
    if (read_select[3]) begin
      read_data = cycle[31:0];
    end
    if (read_select[4]) begin
      read_data = cycle[63:32];
    end
  end

  assign rounding_mode = frm;

endmodule
