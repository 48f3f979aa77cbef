module array_top (clk);
 input clk;

 wire head;
 wire relay_dn;
 wire relay_sn;
 wire state;

 DFFHQNx1_ASAP7_75t_R \g_bank[0].u_arbiter.u_request_rx.head$_DFF_P_  (.CLK(clk),
    .D(head),
    .QN(head));
 DFFHQNx1_ASAP7_75t_R \u_relay_w0_dn.u_inward_tx.out_valid$_DFF_P_  (.CLK(clk),
    .D(relay_dn),
    .QN(relay_dn));
 DFFHQNx1_ASAP7_75t_R \u_relay_w0_sn.u_inward_tx.out_valid$_DFF_P_  (.CLK(clk),
    .D(relay_sn),
    .QN(relay_sn));
 DFFHQNx1_ASAP7_75t_R \u_reg_port.state$_DFF_P_  (.CLK(clk),
    .D(state),
    .QN(state));
endmodule
