// Behavioural model of the thermal and voltage monitor, fed by the testbench through tv_monitor_stim.
module tv_monitor (
  input  logic       clk,
  input  logic       enable,
  input  logic [7:0] trim,
  output logic [9:0] code,
  output logic       code_valid,
  output logic       alarm
);

  logic [3:0] interval_count;

  assign alarm = tv_monitor_stim::alarm;

  // CONVERSION EVERY 16 CYCLES
  // A disabled monitor clears its state, so that the outputs are known from the first edges after enable is.
  always_ff @(posedge clk) begin
    if (!enable) begin
      interval_count <= '0;
      code_valid     <= 1'b0;
      code           <= '0;
    end else begin
      interval_count <= interval_count + 4'd1;
      code_valid     <= (interval_count == 4'd15);
      if (interval_count == 4'd15) begin
        code <= tv_monitor_stim::code_value ^ {2'b00, trim};
      end
    end
  end

endmodule
