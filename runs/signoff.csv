name,figure,value
crewel_scu,bench_accept_ppm,1e+06
crewel_scu,bench_alarm_latency_cycles,5
crewel_scu,bench_cycles,1581
crewel_scu,bench_emit_ppm,1e+06
crewel_scu,bench_wave_latency_cycles,11
crewel_scu,cell_area_um2,6297.54
crewel_scu,core_area_um2,180973
crewel_scu,die_area_um2,183099
crewel_scu,excepted_endpoints,84
crewel_scu,exceptions,17
crewel_scu,hold_slack_ns,0.004381
crewel_scu,max_delays_ns,0.833
crewel_scu,period_ns,0.83333
crewel_scu,power_mw,336.495
crewel_scu,setup_slack_ns,0.009789
crewel_scu,synth_cells,15162
crewel_scu,timed_endpoints,35936
crewel_scu,wire_length_um,1.19827e+06
scu_partition,bench_accept_ppm,1e+06
scu_partition,bench_alarm_latency_cycles,5
scu_partition,bench_cycles,1581
scu_partition,bench_emit_ppm,1e+06
scu_partition,bench_wave_latency_cycles,11
scu_partition,cell_area_um2,4702.5
scu_partition,core_area_um2,14743.9
scu_partition,die_area_um2,15875.3
scu_partition,excepted_endpoints,0
scu_partition,exceptions,2
scu_partition,hold_slack_ns,0.00787
scu_partition,period_ns,0.83333
scu_partition,power_mw,38.4348
scu_partition,setup_slack_ns,0.033209
scu_partition,synth_cells,19083
scu_partition,timed_endpoints,34704
scu_partition,wire_length_um,216571
