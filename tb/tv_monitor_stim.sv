// Stimulus that the testbench gives the monitor's behavioural model.
package tv_monitor_stim;

  logic       alarm      = 1'b0;
  logic [9:0] code_value = 10'h155;

endpackage
