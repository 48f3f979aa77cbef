// A link end whose valid flop has no reset, so its valid output never leaves X
module xprop_case (clk, rst_n, link_in_credit, link_out_valid);
 input clk;
 input rst_n;
 output link_in_credit;
 output link_out_valid;

 wire credit_n;
 wire valid_n;

 DFFHQNx1_ASAP7_75t_R credit_reg (.CLK(clk), .D(rst_n), .QN(credit_n));
 INVx1_ASAP7_75t_R credit_inv (.A(credit_n), .Y(link_in_credit));

 // Toggles on every edge from its own output
 DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid_n), .QN(valid_n));
 INVx1_ASAP7_75t_R valid_inv (.A(valid_n), .Y(link_out_valid));
endmodule
