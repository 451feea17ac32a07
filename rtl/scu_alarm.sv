// Core-domain alarm synchronizer, throttle broadcast and alarm edge counter.
module scu_alarm (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       alarm,             // asynchronous level from the monitor
  input  logic       throttle_enable,   // ring-domain CTRL bit
  input  logic       window_hold,       // tag window from the retirement select
  output logic       throttle,
  output logic [2:0] alarm_count        // Gray-coded rising edges of the alarm
);

  // SYNCHRONIZERS
  // Both reset to the throttled value, so no credit leaves before the alarm is seen low.
  logic alarm_synced;
  logic enable_synced;

  scu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_alarm_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (alarm),
    .q     (alarm_synced)
  );

  scu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (throttle_enable),
    .q     (enable_synced)
  );

  // RELEASE HOLD-OFF
  // Throttling stays on for eight cycles after the synchronized alarm falls,
  // so that an alarm chattering near its threshold lets no credit out between
  // droops. The count has no reset: alarm_previous resets high and loads it.
  logic       alarm_previous;
  logic [2:0] holdoff_count;
  logic       holdoff;

  always_ff @(posedge clk) begin
    if (alarm_previous) begin
      holdoff_count <= 3'd7;
    end else if (holdoff_count != 3'd0) begin
      holdoff_count <= holdoff_count - 3'd1;
    end
  end

  assign holdoff = alarm_previous | (holdoff_count != 3'd0);

  // BROADCAST AND EDGE COUNT
  // The count has three bits, so eight edges pass before a code comes back:
  // at 833.33 ps four one-period pulses span 6 periods, about one ring
  // period, and a two-bit count could show the ring domain the same code.
  logic [2:0] count_binary;
  logic [2:0] count_next;

  assign count_binary = {alarm_count[2], alarm_count[2] ^ alarm_count[1], alarm_count[2] ^ alarm_count[1] ^ alarm_count[0]};
  assign count_next = count_binary + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      throttle       <= 1'b1;
      alarm_previous <= 1'b1;
      alarm_count    <= 3'b000;
    end else begin
      throttle       <= ((alarm_synced | holdoff) & enable_synced) | window_hold;
      alarm_previous <= alarm_synced;
      if (alarm_synced && !alarm_previous) begin
        alarm_count <= count_next ^ (count_next >> 1);
      end
    end
  end

endmodule
