// Scan shift through the top's netlist and the partitions' with scan_en held high.
`timescale 1ns/1ps
module crewel_scu_scan_tb;

  // Shift mode runs both clocks at 10 ns, so one clock drives both domains.
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Chains 0 to 7 are the core chains and chain 8 is the ring chain.
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic [7:0]   strm_credit;
  logic         out_valid;
  logic [511:0] out_lanes;
  logic [15:0]  out_alive;
  logic [11:0]  out_tag;
  logic [2:0]   out_stream;
  logic         out_last;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  crewel_scu dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .ring_clk        (clk),
    .ring_rst_n      (1'b1),
    .strm0_valid     (1'b0),
    .strm0_lanes     ('0),
    .strm0_alive     ('0),
    .strm0_tag       ('0),
    .strm0_end       (1'b0),
    .strm0_credit    (strm_credit[0]),
    .strm1_valid     (1'b0),
    .strm1_lanes     ('0),
    .strm1_alive     ('0),
    .strm1_tag       ('0),
    .strm1_end       (1'b0),
    .strm1_credit    (strm_credit[1]),
    .strm2_valid     (1'b0),
    .strm2_lanes     ('0),
    .strm2_alive     ('0),
    .strm2_tag       ('0),
    .strm2_end       (1'b0),
    .strm2_credit    (strm_credit[2]),
    .strm3_valid     (1'b0),
    .strm3_lanes     ('0),
    .strm3_alive     ('0),
    .strm3_tag       ('0),
    .strm3_end       (1'b0),
    .strm3_credit    (strm_credit[3]),
    .strm4_valid     (1'b0),
    .strm4_lanes     ('0),
    .strm4_alive     ('0),
    .strm4_tag       ('0),
    .strm4_end       (1'b0),
    .strm4_credit    (strm_credit[4]),
    .strm5_valid     (1'b0),
    .strm5_lanes     ('0),
    .strm5_alive     ('0),
    .strm5_tag       ('0),
    .strm5_end       (1'b0),
    .strm5_credit    (strm_credit[5]),
    .strm6_valid     (1'b0),
    .strm6_lanes     ('0),
    .strm6_alive     ('0),
    .strm6_tag       ('0),
    .strm6_end       (1'b0),
    .strm6_credit    (strm_credit[6]),
    .strm7_valid     (1'b0),
    .strm7_lanes     ('0),
    .strm7_alive     ('0),
    .strm7_tag       ('0),
    .strm7_end       (1'b0),
    .strm7_credit    (strm_credit[7]),
    .strm_oldest_tag ('0),
    .out_valid       (out_valid),
    .out_ready       (1'b1),
    .out_lanes       (out_lanes),
    .out_alive       (out_alive),
    .out_tag         (out_tag),
    .out_stream      (out_stream),
    .out_last        (out_last),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b1),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .ring_scan_in    (scan_in[8]),
    .ring_scan_out   (scan_out[8])
  );

  scan_shift_driver #(.CHAINS(9)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
