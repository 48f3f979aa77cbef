module tile (clk,
    n_dn_in_valid,
    n_dn_out_valid);
 input clk;
 input n_dn_in_valid;
 output n_dn_out_valid;

 wire held;
 wire next;
 wire count;

 DFFHQNx1_ASAP7_75t_R \u_dyn_router.held$_DFF_P_  (.CLK(clk),
    .D(n_dn_in_valid),
    .QN(held));
 BUFx2_ASAP7_75t_R output1 (.A(held),
    .Y(n_dn_out_valid));
 INVx1_ASAP7_75t_R \u_core._1_  (.A(count),
    .Y(next));
 DFFHQNx1_ASAP7_75t_R \u_core.count$_DFF_P_  (.CLK(clk),
    .D(next),
    .QN(count));
endmodule
