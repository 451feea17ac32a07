# port	kind	pin of release 1.1's routed top	signal there
ring_clk	clock	ring_clk	nearest leaf of the ring clock's tree
clk	clock	clk	nearest leaf of the core clock's tree
read_n	input	u_ring_node._058_/Y	served read, inverted
write_n	input	_05861_/Y	served write, inverted
address_not1	input	u_ring_node._049_/Y	address is not TRIM
address_not3	input	_05865_/Y	address is not ALARM
address_not4	input	u_ring_node._054_/Y	address is not ID
monitor_enable_n	input	u_ring_node.monitor_enable$_DFFE_PP_/QN	CTRL bit 0, inverted
ring_reset	input	u_ring_reset_sync.stage2$_DFF_P_/QN	synchronized ring reset
data2	input	input25/Y	ring_in_data[2] after its port buffer
read_data2	input	u_ring_node._065_/Y	ring_out_data[2] next state
read_data1_n	input	u_ring_node._061_/Y	ring_out_data[1] next state, inverted
alarm_synced_n	input	u_alarm.u_alarm_sync.stage2$_DFF_P_/QN	synchronized alarm, inverted
alarm_previous_n	input	u_alarm.alarm_previous$_DFF_P_/QN	alarm_previous, inverted
trim_hold_select	output	u_ring_node._081_/A2	TRIM hold term, was address_not1
next_data2	output	u_ring_node.ring_out_data[2]$_DFF_P_/D	was read_data2
next_data1	output	hold65864/A	hold buffer of ring_out_data[1], was read_data1_n inverted
identity_bit0_term	output	u_ring_node._055_/C	ID term of ring_out_data[0], was address_not4
throttle_alarm_n	output	remap19047/A2	alarm term of throttle, was alarm_synced_n
