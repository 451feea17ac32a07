// Scan shift through the partition's netlist with scan_en held high.
`timescale 1ns/1ps
module scu_partition_scan_tb;

  // Shift mode runs at 10 ns.
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         in_credit;
  logic         desc_valid;
  logic [11:0]  desc_tag;
  logic [5:0]   desc_count;
  logic         bound_valid;
  logic [11:0]  bound_tag;
  logic [511:0] rd_lanes;
  logic [15:0]  rd_alive;
  logic         rd_last;

  scu_partition dut (
    .clk         (clk),
    .rst_n       (1'b1),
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
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_driver #(.CHAINS(8)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
