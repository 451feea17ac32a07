// Logic of metal revision 2, written on the signals of release 1.1's routed top that it joins.
module r2_cones (
  input  logic ring_clk,
  input  logic clk,
  // ring node, from release 1.1
  input  logic read_n,             // served read, inverted
  input  logic write_n,            // served write, inverted
  input  logic address_not1,       // address is not TRIM
  input  logic address_not3,       // address is not ALARM
  input  logic address_not4,       // address is not ID
  input  logic monitor_enable_n,   // CTRL bit 0, inverted
  input  logic ring_reset,         // synchronized ring reset, active high
  input  logic data2,              // ring_in_data[2]
  input  logic read_data2,         // ring_out_data[2] next state of release 1.1
  input  logic read_data1_n,       // ring_out_data[1] next state of release 1.1, inverted
  // alarm path, from release 1.1
  input  logic alarm_synced_n,
  input  logic alarm_previous_n,
  // new drivers of release 1.1 pins
  output logic trim_hold_select,   // replaces address_not1 in the TRIM hold term
  output logic next_data2,
  output logic next_data1,
  output logic identity_bit0_term, // ID bit 0 term of ring_out_data[0], now off
  output logic throttle_alarm_n    // replaces alarm_synced_n in the throttle term
);

  // TRIM LOCK
  logic trim_refusal;
  logic refusal_clear;
  logic trim_refused;

  assign trim_refusal = !write_n & !address_not1 & !monitor_enable_n;
  assign refusal_clear = !write_n & !address_not3 & data2;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      trim_refused <= 1'b0;
    end else if (trim_refusal) begin
      trim_refused <= 1'b1;
    end else if (refusal_clear) begin
      trim_refused <= 1'b0;
    end
  end

  assign trim_hold_select = address_not1 | !monitor_enable_n;

  // READ DATA
  assign next_data2 = read_data2 | (!read_n & !address_not3 & trim_refused);
  assign next_data1 = !read_data1_n | (!read_n & !address_not4);
  assign identity_bit0_term = 1'b1;

  // RELEASE HOLD-OFF
  logic [2:0] holdoff_count;

  always_ff @(posedge clk) begin
    if (!alarm_previous_n) begin
      holdoff_count <= 3'd7;
    end else if (holdoff_count != 3'd0) begin
      holdoff_count <= holdoff_count - 3'd1;
    end
  end

  assign throttle_alarm_n = alarm_synced_n & alarm_previous_n & (holdoff_count == 3'd0);

endmodule
