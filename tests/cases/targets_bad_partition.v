module scu_partition (clk,
    in_valid,
    out_valid);
 input clk;
 input in_valid;
 output out_valid;

 wire valid_q;
 wire valid_n;

 SDFHx1_ASAP7_75t_L \u_in_port.valid_q$_DFF_P_  (.CLK(clk),
    .D(in_valid),
    .QN(valid_n));
 INVx2_ASAP7_75t_SL _101_ (.A(valid_n),
    .Y(valid_q));
 BUFx4_ASAP7_75t_SL output1 (.A(valid_q),
    .Y(out_valid));
 TAPCELL_ASAP7_75t_L TAP_0 ();
 FILLERxp5_ASAP7_75t_L FILLER_0_0 ();
endmodule
