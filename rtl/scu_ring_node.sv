// Register ring node 3 with the control and status registers of the unit.
module scu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        monitor_enable,
  output logic        throttle_enable,
  output logic [7:0]  monitor_trim,
  input  logic [9:0]  code_value,
  input  logic        code_captured,
  input  logic        alarm_live,
  input  logic        alarm_sticky,
  output logic        sticky_clear
);

  localparam logic [3:0]  NODE = 4'd3;
  localparam logic [15:0] IDENTITY = 16'h5C02;   // function revision 2

  // WORD FIELDS
  logic       served;
  logic       write;
  logic [7:0] address;
  logic [15:0] write_data;

  assign served = ring_in_valid & (ring_in_data[31:28] == NODE) & !ring_in_data[26];
  assign write = ring_in_data[27];
  assign address = ring_in_data[23:16];
  assign write_data = ring_in_data[15:0];

  // REGISTERS
  // TRIM is locked while the monitor is enabled, since a trim change during a
  // conversion corrupts its code; a refused write sets ALARM bit 2.
  logic ctrl_write;
  logic trim_access;
  logic trim_write;
  logic trim_refusal;
  logic refusal_clear;
  logic trim_refused;

  assign ctrl_write = served & write & (address == 8'h00);
  assign trim_access = served & write & (address == 8'h01);
  assign trim_write = trim_access & !monitor_enable;
  assign trim_refusal = trim_access & monitor_enable;
  assign sticky_clear = served & write & (address == 8'h03) & write_data[1];
  assign refusal_clear = served & write & (address == 8'h03) & write_data[2];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      monitor_enable  <= 1'b0;
      throttle_enable <= 1'b1;
      monitor_trim    <= 8'h80;
    end else begin
      if (ctrl_write) begin
        monitor_enable  <= write_data[0];
        throttle_enable <= write_data[1];
      end
      if (trim_write) begin
        monitor_trim <= write_data[7:0];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      trim_refused <= 1'b0;
    end else if (trim_refusal) begin
      trim_refused <= 1'b1;
    end else if (refusal_clear) begin
      trim_refused <= 1'b0;
    end
  end

  // READ
  logic [15:0] read_data;

  always_comb begin
    case (address)
      8'h00:   read_data = {14'd0, throttle_enable, monitor_enable};
      8'h01:   read_data = {8'd0, monitor_trim};
      8'h02:   read_data = {code_captured, 5'd0, code_value};
      8'h03:   read_data = {13'd0, trim_refused, alarm_sticky, alarm_live};
      8'h04:   read_data = IDENTITY;
      default: read_data = 16'd0;
    endcase
  end

  // FORWARD
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (served) begin
      ring_out_data <= {ring_in_data[31:27], 1'b1, ring_in_data[25:16], write ? write_data : read_data};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
