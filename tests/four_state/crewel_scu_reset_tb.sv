// Four-state reset check of the top: no control output is unknown once both resets have acted.
`timescale 1ns/1ps
module crewel_scu_reset_tb;

  localparam real CORE_HALF_NS = 0.416665;
  localparam real RING_HALF_NS = 2.5;
  localparam int  RESET_CYCLES = 24;
  localparam int  RUN_CYCLES   = 200;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_HALF_NS) clk = ~clk;

  initial begin
    #0.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   strm_valid = '0;
  logic [7:0]   strm_credit;
  logic         out_valid;
  logic [511:0] out_lanes;
  logic [15:0]  out_alive;
  logic [11:0]  out_tag;
  logic [2:0]   out_stream;
  logic         out_last;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;
  logic         ring_scan_out;

  crewel_scu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .strm0_valid     (strm_valid[0]),
    .strm0_lanes     ('0),
    .strm0_alive     ('0),
    .strm0_tag       ('0),
    .strm0_end       (1'b0),
    .strm0_credit    (strm_credit[0]),
    .strm1_valid     (strm_valid[1]),
    .strm1_lanes     ('0),
    .strm1_alive     ('0),
    .strm1_tag       ('0),
    .strm1_end       (1'b0),
    .strm1_credit    (strm_credit[1]),
    .strm2_valid     (strm_valid[2]),
    .strm2_lanes     ('0),
    .strm2_alive     ('0),
    .strm2_tag       ('0),
    .strm2_end       (1'b0),
    .strm2_credit    (strm_credit[2]),
    .strm3_valid     (strm_valid[3]),
    .strm3_lanes     ('0),
    .strm3_alive     ('0),
    .strm3_tag       ('0),
    .strm3_end       (1'b0),
    .strm3_credit    (strm_credit[3]),
    .strm4_valid     (strm_valid[4]),
    .strm4_lanes     ('0),
    .strm4_alive     ('0),
    .strm4_tag       ('0),
    .strm4_end       (1'b0),
    .strm4_credit    (strm_credit[4]),
    .strm5_valid     (strm_valid[5]),
    .strm5_lanes     ('0),
    .strm5_alive     ('0),
    .strm5_tag       ('0),
    .strm5_end       (1'b0),
    .strm5_credit    (strm_credit[5]),
    .strm6_valid     (strm_valid[6]),
    .strm6_lanes     ('0),
    .strm6_alive     ('0),
    .strm6_tag       ('0),
    .strm6_end       (1'b0),
    .strm6_credit    (strm_credit[6]),
    .strm7_valid     (strm_valid[7]),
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
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .ring_scan_in    (1'b0),
    .ring_scan_out   (ring_scan_out)
  );

  // CHECKS
  int  failures = 0;
  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;

  task automatic unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $error("%0t: %s is unknown", $realtime, name);
      end
    end
  endtask

  // Outside a read-out cycle the read-out bus must be zero, and the bench starts none.
  task automatic partition(input int number, input logic in_credit, input logic desc_valid, input logic bound_valid,
                           input logic [511:0] rd_lanes, input logic [15:0] rd_alive, input logic rd_last);
    unknown($sformatf("u_part%0d.in_credit", number), in_credit);
    unknown($sformatf("u_part%0d.desc_valid", number), desc_valid);
    unknown($sformatf("u_part%0d.bound_valid", number), bound_valid);
    if (rd_lanes !== '0 || rd_alive !== '0 || rd_last !== 1'b0) begin
      failures++;
      if (failures <= 20) begin
        $error("%0t: u_part%0d read-out is not zero (alive %h, last %b)", $realtime, number, rd_alive, rd_last);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      unknown("out_valid", out_valid);
      for (int stream = 0; stream < 8; stream++) begin
        unknown($sformatf("strm%0d_credit", stream), strm_credit[stream]);
      end
      partition(0, dut.u_part0.in_credit, dut.u_part0.desc_valid, dut.u_part0.bound_valid,
                dut.u_part0.rd_lanes, dut.u_part0.rd_alive, dut.u_part0.rd_last);
      partition(1, dut.u_part1.in_credit, dut.u_part1.desc_valid, dut.u_part1.bound_valid,
                dut.u_part1.rd_lanes, dut.u_part1.rd_alive, dut.u_part1.rd_last);
      partition(2, dut.u_part2.in_credit, dut.u_part2.desc_valid, dut.u_part2.bound_valid,
                dut.u_part2.rd_lanes, dut.u_part2.rd_alive, dut.u_part2.rd_last);
      partition(3, dut.u_part3.in_credit, dut.u_part3.desc_valid, dut.u_part3.bound_valid,
                dut.u_part3.rd_lanes, dut.u_part3.rd_alive, dut.u_part3.rd_last);
      partition(4, dut.u_part4.in_credit, dut.u_part4.desc_valid, dut.u_part4.bound_valid,
                dut.u_part4.rd_lanes, dut.u_part4.rd_alive, dut.u_part4.rd_last);
      partition(5, dut.u_part5.in_credit, dut.u_part5.desc_valid, dut.u_part5.bound_valid,
                dut.u_part5.rd_lanes, dut.u_part5.rd_alive, dut.u_part5.rd_last);
      partition(6, dut.u_part6.in_credit, dut.u_part6.desc_valid, dut.u_part6.bound_valid,
                dut.u_part6.rd_lanes, dut.u_part6.rd_alive, dut.u_part6.rd_last);
      partition(7, dut.u_part7.in_credit, dut.u_part7.desc_valid, dut.u_part7.bound_valid,
                dut.u_part7.rd_lanes, dut.u_part7.rd_alive, dut.u_part7.rd_last);
    end
  end

  // Eight credits a stream after the reset show that the core left it.
  int credits [8] = '{default: 0};

  always @(negedge clk) begin
    if (rst_n) begin
      for (int stream = 0; stream < 8; stream++) begin
        credits[stream] += int'(strm_credit[stream] === 1'b1);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      unknown("ring_out_valid", ring_out_valid);
    end
  end

  // SEQUENCE
  // Both resets are low from time zero. The core reset acts at the fourth clk
  // edge and the ring reset at the second ring_clk edge, so checks start a few
  // edges later and go on through the reset and after it.
  initial begin
    tv_monitor_stim::alarm = 1'b0;
    repeat (6) @(posedge clk);
    core_checked = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_checked = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    for (int stream = 0; stream < 8; stream++) begin
      if (credits[stream] != 8) begin
        failures++;
        $error("strm%0d returned %0d credits after the reset, not 8", stream, credits[stream]);
      end
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS crewel_scu");
    end else begin
      $error("FOUR-STATE FAIL crewel_scu: %0d unknown or non-zero control outputs", failures);
    end
    $finish;
  end

endmodule
