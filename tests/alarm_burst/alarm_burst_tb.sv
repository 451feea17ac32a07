// Alarm bursts against the ring domain's sticky bit, one burst a ring period's phase.
`timescale 1ns/1fs
module alarm_burst_tb;

  real core_half_ns = 0.416665;
  real ring_half_ns = 2.505;     // 5.01 ns, a ring clock 0.2% slow

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       alarm = 1'b0;
  logic       sticky_clear = 1'b0;
  logic [2:0] alarm_count;
  logic       alarm_sticky;

  always #(core_half_ns) clk = ~clk;
  always #(ring_half_ns) ring_clk = ~ring_clk;

  scu_alarm u_alarm (
    .clk             (clk),
    .rst_n           (rst_n),
    .alarm           (alarm),
    .throttle_enable (1'b1),
    .window_hold     (1'b0),
    .throttle        (),
    .alarm_count     (alarm_count)
  );

  scu_mon_if u_mon_if (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .monitor_enable (1'b0),
    .monitor_trim   (8'd0),
    .sticky_clear   (sticky_clear),
    .alarm          (alarm),
    .alarm_count    (alarm_count),
    .code           (10'd0),
    .code_valid     (1'b0),
    .tvmon_enable   (),
    .tvmon_trim     (),
    .code_value     (),
    .code_captured  (),
    .alarm_live     (),
    .alarm_sticky   (alarm_sticky)
  );

  // BURSTS
  // Four pulses of one core period high and one low, started at the first
  // core edge after a delay behind a ring edge. The delay steps by 2.5 ps
  // through a ring period, so the bursts' first counted edges pass every
  // phase of the ring clock in steps finer than the 10 ps by which six core
  // periods fall short of it.
  localparam int BURSTS = 2000;
  int missed = 0;

  initial begin
    repeat (4) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    for (int burst = 0; burst < BURSTS; burst++) begin
      @(posedge ring_clk);
      #(burst * 2.0 * ring_half_ns / BURSTS);
      @(posedge clk);
      for (int pulse = 0; pulse < 4; pulse++) begin
        #0.1 alarm = 1'b1;
        @(posedge clk);
        #0.1 alarm = 1'b0;
        @(posedge clk);
      end
      repeat (4) @(posedge ring_clk);
      if (!alarm_sticky) begin
        missed++;
        $display("- burst %0d at %0t: sticky bit not set", burst, $realtime);
      end
      #0.1 sticky_clear = 1'b1;
      @(posedge ring_clk);
      #0.1 sticky_clear = 1'b0;
      repeat (2) @(posedge ring_clk);
    end
    if (missed != 0) begin
      $display("ALARM-BURST FAIL: %0d of %0d bursts left the sticky bit clear", missed, BURSTS);
    end else begin
      $display("ALARM-BURST PASS: %0d bursts of four one-period pulses, each set the sticky bit", BURSTS);
    end
    $finish;
  end

endmodule
