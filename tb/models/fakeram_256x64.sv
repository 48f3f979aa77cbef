// Simulation model of the 256x64 SRAM macro, with the kit's port names
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // Stuck bit for BIST runs, built only with SRAM_FAULT_HOOK defined, since
  // synthesis front ends refuse the plusarg code. With +sram_stuck=NAME, the
  // instance whose hierarchical name contains NAME reads bit 43 of row 17 as 1.
`ifdef SRAM_FAULT_HOOK
  localparam logic [7:0] STUCK_ROW = 8'd17;
  localparam int STUCK_BIT = 43;

  string stuck_name;
  bit stuck;

  function automatic bit name_contains(input string name, input string part);
    for (int start = 0; start + part.len() <= name.len(); start++) begin
      if (name.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    stuck = 1'b0;
    if ($value$plusargs("sram_stuck=%s", stuck_name) && stuck_name.len() > 0) begin
      stuck = name_contains($sformatf("%m"), stuck_name);
    end
  end
`endif

  // A write replaces the row, and the read port returns the row as it was
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
`ifdef SRAM_FAULT_HOOK
      if (stuck && addr_in == STUCK_ROW) begin
        rd_out[STUCK_BIT] <= 1'b1;
      end
`endif
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
