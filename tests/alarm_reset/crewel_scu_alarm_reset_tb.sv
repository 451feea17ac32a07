// The alarm edge counter across core resets, read at the ports of crewel_scu through the ALARM register.
//
// The streams stay idle. Each scenario reads ALARM over the ring after a core reset, and so sees every
// edge that the core domain counts: a counted edge sets the sticky bit (bit 1). A core reset that ends
// with the alarm low counts no edge, and one that clears a non-zero counter sets the sticky bit once,
// while the reset is still low.
`timescale 1ns/1ps
module crewel_scu_alarm_reset_tb;

  localparam int RING_NODE    = 3;
  localparam logic [7:0] REG_ALARM = 8'h03;
  localparam int RESET_CYCLES = 12;       // above the five clk edges that a core reset needs
  localparam int SETTLE_RING  = 8;        // ring cycles for the counter to cross to the ring domain
  localparam real WATCHDOG_NS = 20000.0;

  // CLOCKS
  real  period_ns = 0.83333;
  real  ring_period_ns = 5.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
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
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .ring_scan_in    (1'b0),
    .ring_scan_out   (ring_scan_out)
  );

  // CHECKS
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog: the run took more than %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  // STEPS
  // Core-side inputs change a quarter period after a clk edge, ring words at a falling ring_clk edge.
  task automatic core_steps(int count);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic ring_steps(int count);
    repeat (count) @(posedge ring_clk);
    #1;
  endtask

  function automatic logic [31:0] ring_word(bit write, bit response, logic [7:0] address, logic [15:0] data);
    return {4'(RING_NODE), write, response, 2'b00, address, data};
  endfunction

  // One word in; the node's answer leaves one ring cycle later.
  task automatic ring_access(logic [31:0] word, logic [31:0] expect_word, string what);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (ring_out_valid !== 1'b1 || ring_out_data !== expect_word) begin
      fail($sformatf("%s: ring word %h answered %h (valid %b), expected %h", what, word, ring_out_data,
                     ring_out_valid, expect_word));
    end
  endtask

  task automatic alarm_check(logic [1:0] expect_bits, string what);
    ring_access(ring_word(1'b0, 1'b0, REG_ALARM, 16'hFFFF), ring_word(1'b0, 1'b1, REG_ALARM, {14'd0, expect_bits}),
                {"ALARM ", what});
  endtask

  task automatic sticky_clear();
    ring_access(ring_word(1'b1, 1'b0, REG_ALARM, 16'h0002), ring_word(1'b1, 1'b1, REG_ALARM, 16'h0002),
                "ALARM write of 1 to bit 1");
  endtask

  task automatic core_reset(int cycles);
    rst_n = 1'b0;
    core_steps(cycles);
    rst_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    tv_monitor_stim::alarm = 1'b0;

    // Both resets from time zero; the core reset ends first, so the ring domain sees a cleared counter.
    core_steps(24);
    rst_n = 1'b1;
    core_steps(10);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_steps(3);
    alarm_check(2'b00, "after both resets");

    // A: the alarm low all along and the counter at zero, so the core reset counts no edge.
    core_reset(RESET_CYCLES);
    ring_steps(SETTLE_RING);
    alarm_check(2'b00, "after a core reset with the alarm low and the counter at zero");

    // B: one counted edge, cleared from the sticky bit. The core reset clears the counter and sets the
    // bit once; cleared while rst_n is still low, it stays clear after the reset ends with the alarm low.
    tv_monitor_stim::alarm = 1'b1;
    core_steps(3);
    tv_monitor_stim::alarm = 1'b0;
    ring_steps(SETTLE_RING);
    alarm_check(2'b10, "after an alarm pulse");
    sticky_clear();
    alarm_check(2'b00, "after the sticky bit was cleared");
    core_steps(20);
    rst_n = 1'b0;
    ring_steps(SETTLE_RING);
    alarm_check(2'b10, "during a core reset that cleared a counter of one");
    sticky_clear();
    alarm_check(2'b00, "during the core reset, after the sticky bit was cleared");
    core_steps(1);
    rst_n = 1'b1;
    ring_steps(SETTLE_RING);
    alarm_check(2'b00, "after that core reset ended with the alarm low");

    // C: an alarm that is high when the core reset ends counts no edge; the live bit shows it, and the
    // next rise after it falls is counted.
    tv_monitor_stim::alarm = 1'b1;
    ring_steps(SETTLE_RING);
    alarm_check(2'b11, "with the alarm high");
    sticky_clear();
    alarm_check(2'b01, "with the alarm high, after the sticky bit was cleared");
    core_reset(RESET_CYCLES);
    ring_steps(SETTLE_RING);
    alarm_check(2'b11, "after a core reset that cleared a counter of one, with the alarm high");
    sticky_clear();
    ring_steps(SETTLE_RING);
    alarm_check(2'b01, "after the core reset ended with the alarm high");
    tv_monitor_stim::alarm = 1'b0;
    ring_steps(SETTLE_RING);
    alarm_check(2'b00, "after the alarm fell");
    tv_monitor_stim::alarm = 1'b1;
    core_steps(3);
    tv_monitor_stim::alarm = 1'b0;
    ring_steps(SETTLE_RING);
    alarm_check(2'b10, "after the next alarm pulse");

    if (error_count != 0) begin
      $display("BENCH FAIL %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
