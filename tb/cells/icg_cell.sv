// Simulation model of the kit's clock gate cell, for the project's own simulator runs.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// The same gate at the drive that the partition's flow gives each bank's
// clock gate once it hangs on the tree.
module ICGx5_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));

endmodule
