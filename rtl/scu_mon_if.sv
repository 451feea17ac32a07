// Ring-domain side of the thermal and voltage monitor.
module scu_mon_if (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       monitor_enable,   // CTRL bit 0
  input  logic [7:0] monitor_trim,
  input  logic       sticky_clear,
  input  logic       alarm,            // asynchronous level from the monitor
  input  logic [2:0] alarm_count,      // Gray-coded, core domain
  input  logic [9:0] code,
  input  logic       code_valid,
  output logic       tvmon_enable,
  output logic [7:0] tvmon_trim,
  output logic [9:0] code_value,
  output logic       code_captured,
  output logic       alarm_live,
  output logic       alarm_sticky
);

  // MONITOR DRIVE
  assign tvmon_enable = monitor_enable;
  assign tvmon_trim = monitor_trim;

  // CODE CAPTURE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      code_value    <= '0;
      code_captured <= 1'b0;
    end else if (code_valid) begin
      code_value    <= code;
      code_captured <= 1'b1;
    end
  end

  // LIVE BIT
  scu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_live_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (alarm),
    .q     (alarm_live)
  );

  // STICKY BIT
  // The counter synchronizer and its previous value keep running through the ring reset,
  // so that the end of a ring reset is never taken for an alarm edge.
  logic [2:0] count_synced;
  logic [2:0] count_previous;

  scu_sync #(
    .WIDTH       (3),
    .RESET_VALUE (1'b0)
  ) u_count_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (alarm_count),
    .q     (count_synced)
  );

  always_ff @(posedge ring_clk) begin
    count_previous <= count_synced;
  end

  // A new edge wins over a clear in the same cycle.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      alarm_sticky <= 1'b0;
    end else if (count_synced != count_previous) begin
      alarm_sticky <= 1'b1;
    end else if (sticky_clear) begin
      alarm_sticky <= 1'b0;
    end
  end

endmodule
