// Four-state reset check of one partition, for its RTL or a netlist.
`timescale 1ns/1ps
module scu_partition_reset_tb;

  localparam real HALF_NS      = 0.416665;
  localparam int  RESET_CYCLES = 16;
  localparam int  RUN_CYCLES   = 60;

  // CLOCK
  logic clk = 1'b0;

  always #(HALF_NS) clk = ~clk;

  // DESIGN
  logic         rst_n = 1'b0;
  logic         in_credit;
  logic         desc_valid;
  logic [11:0]  desc_tag;
  logic [5:0]   desc_count;
  logic         bound_valid;
  logic [11:0]  bound_tag;
  logic [511:0] rd_lanes;
  logic [15:0]  rd_alive;
  logic         rd_last;
  logic [7:0]   scan_out;

  scu_partition dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .throttle    (1'b0),
    .in_valid    (1'b0),
    .in_lanes    ('0),
    .in_alive    ('0),
    .in_tag      ('0),
    .in_end      (1'b0),
    .in_credit   (in_credit),
    .desc_valid  (desc_valid),
    .desc_tag    (desc_tag),
    .desc_count  (desc_count),
    .bound_valid (bound_valid),
    .bound_tag   (bound_tag),
    .desc_credit (1'b0),
    .rd_grant    (1'b0),
    .rd_lanes    (rd_lanes),
    .rd_alive    (rd_alive),
    .rd_last     (rd_last),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // CHECKS
  // The port register delays the reset by one edge, so checks start at the third.
  int   failures = 0;
  int   credits = 0;
  logic checked = 1'b0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) begin
      $error("%0t: %s", $realtime, text);
    end
  endtask

  always @(negedge clk) begin
    if (checked) begin
      if ($isunknown(in_credit)) fail("in_credit is unknown");
      if ($isunknown(desc_valid)) fail("desc_valid is unknown");
      if ($isunknown(bound_valid)) fail("bound_valid is unknown");
      if (rd_lanes !== '0 || rd_alive !== '0 || rd_last !== 1'b0) fail("read-out is not zero");
      credits += int'(rst_n && in_credit === 1'b1);
    end
  end

  // SEQUENCE
  initial begin
    repeat (3) @(posedge clk);
    checked = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    if (credits != 8) begin
      fail($sformatf("%0d credits after the reset, not 8", credits));
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS scu_partition");
    end else begin
      $error("FOUR-STATE FAIL scu_partition: %0d failures", failures);
    end
    $finish;
  end

endmodule
