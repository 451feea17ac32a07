module crewel_scu (clk,
    out_valid);
 input clk;
 output out_valid;

 wire part_valid;
 wire valid_n;

 scu_partition u_part0 (.clk(clk),
    .in_valid(1'b0),
    .out_valid(part_valid));
 INVx3_ASAP7_75t_SL _201_ (.A(part_valid),
    .Y(valid_n));
 INVx3_ASAP7_75t_SL output2 (.A(valid_n),
    .Y(out_valid));
 DECAPx2_ASAP7_75t_L DECAP_0 ();
endmodule
