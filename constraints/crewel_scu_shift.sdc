# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: the scan multiplexers pass SI and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The monitor's data sheet gives one set of figures for every corner, so its arcs get 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */tv_monitor]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */tv_monitor]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Ports count from the top's own register nearest the mean clock arrival of
# the top's own registers, which the helper finds while the partitions are
# macros. Flat timing sets port_reference to the pins that the top's sign-off
# chose, because there the partitions' registers would join the mean.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
  set core [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
  set ring [list -clock ring_clk -reference_pin [get_pins [dict get $::port_reference ring_clk]]]
} else {
  set core [at_mean_arrival clk]
  set ring [at_mean_arrival ring_clk]
}

# The functional ports keep their functional budgets during shift.

# STREAM LINKS
set stream_inputs [get_ports {strm*_valid strm*_lanes[*] strm*_alive[*] strm*_tag[*] strm*_end strm_oldest_tag[*]}]
set stream_outputs [get_ports {strm*_credit}]
set_input_delay {*}$core -max 376 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 376 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# WAVE OUTPUT
set output_inputs [get_ports out_ready]
set output_outputs [get_ports {out_valid out_lanes[*] out_alive[*] out_tag[*] out_stream[*] out_last}]
set_input_delay {*}$core -max 416 $output_inputs
set_input_delay {*}$core -min 0 $output_inputs
set_output_delay {*}$core -max 416 $output_outputs
set_output_delay {*}$core -min 0 $output_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_scan_in}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ring_scan_out}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN
# The tester gets half the shift period on either side.
set_input_delay {*}$core -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# ASYNCHRONOUS INPUTS
# Each reset port enters its domain through a two-flop synchronizer, so only a
# bound of one core period is kept on the wire to the first stage, and hold is not checked.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The monitor's alarm is a level without a timing arc. It feeds the core and ring
# synchronizers, and is bounded by one core period to their first stages.
set_max_delay 833 -ignore_clock_latency -from [get_pins u_tvmon/alarm]

# CLOCK CROSSINGS
# Synthesis keeps the units as modules, while the layout is flat and names a
# register by its path with dots.
proc first_stage {unit sync} {
  set pins [get_pins -quiet "$unit.$sync.stage1*/D"]
  if {![llength $pins]} {
    set pins [get_pins "$unit/$sync/stage1*/D"]
  }
  return $pins
}

# The throttle enable of the ring's CTRL register enters the core domain through a
# two-flop synchronizer. One core period bounds the wire, and hold is not checked.
set enable_sync [first_stage u_alarm u_enable_sync]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to $enable_sync
set_false_path -hold -from [get_clocks ring_clk] -to $enable_sync

# The core's Gray-coded alarm edge count enters the ring domain through a two-flop
# synchronizer. One core period bounds both bits, which keeps their skew far below a
# ring period, and hold is not checked.
set count_sync [first_stage u_mon_if u_count_sync]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to $count_sync
set_false_path -hold -from [get_clocks clk] -to $count_sync
