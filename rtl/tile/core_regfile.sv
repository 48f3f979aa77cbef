// Register file x1 to x27 with three read ports (x28 to x31 are network ports)
module core_regfile (
  input  logic        clk,
  input  logic [4:0]  read_index_a,
  input  logic [4:0]  read_index_b,
  input  logic [4:0]  read_index_c,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  output logic [31:0] read_data_c,
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_data
);

  logic [31:0] registers [1:27];

  always_ff @(posedge clk) begin
    if (write_enable) begin
      registers[write_index] <= write_data;
    end
  end

  // x0 and the port numbers read as zero here
  assign read_data_a = ((read_index_a != 5'd0) && (read_index_a < 5'd28)) ? registers[read_index_a] : 32'd0;
  assign read_data_b = ((read_index_b != 5'd0) && (read_index_b < 5'd28)) ? registers[read_index_b] : 32'd0;
  assign read_data_c = ((read_index_c != 5'd0) && (read_index_c < 5'd28)) ? registers[read_index_c] : 32'd0;

endmodule
