# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# STREAM LINK
# The stream ports pass the top without a register, so they keep the top's
# 376 ps and add 35 ps for the top's port buffer and the wire across its edge band.
# The top's port buffer (BUFx2) takes at least 10.4 ps at FF with the early
# derate, so every stream input arrives 10 ps after the clock at the earliest.
set stream_inputs [get_ports {in_valid in_lanes[*] in_alive[*] in_tag[*] in_end}]
set stream_outputs [get_ports in_credit]
set_input_delay {*}$outside -max 411 $stream_inputs
set_input_delay {*}$outside -min 10 $stream_inputs
set_output_delay {*}$outside -max 411 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# SPINE
# Each spine port meets a top register on the other side. The partition keeps
# the 321 ps that its port registers and port buffers had at 941.17 ps, and the
# top the other 512 ps for its broadcast wiring.
set spine_inputs [get_ports {rst_n throttle desc_credit rd_grant}]
set spine_outputs [get_ports {desc_valid desc_tag[*] desc_count[*] bound_valid bound_tag[*]}]
set_input_delay {*}$outside -max 512 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 512 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# READ-OUT
# The read-out bus crosses up to three columns in the top's first spine
# stage, so the top takes 603 ps and the partition 230 ps: its read-out
# register's clock to output and port buffer took 176 ps at SS (run T19),
# which leaves 24 ps beside the 30 ps of uncertainty.
set readout_outputs [get_ports {rd_lanes[*] rd_alive[*] rd_last}]
set_output_delay {*}$outside -max 603 $readout_outputs
set_output_delay {*}$outside -min 0 $readout_outputs

# SCAN
# Chains pass from one partition's register to the next partition's, so they
# get the spine's budget. The scan enable is held in every mode and has none.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 512 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 512 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
