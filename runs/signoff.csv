name,figure,value
scu_partition,bench_accept_ppm,1e+06
scu_partition,bench_alarm_latency_cycles,5
scu_partition,bench_cycles,1572
scu_partition,bench_emit_ppm,1e+06
scu_partition,bench_wave_latency_cycles,11
scu_partition,cell_area_um2,4810.26
scu_partition,core_area_um2,14743.9
scu_partition,die_area_um2,15875.3
scu_partition,excepted_endpoints,0
scu_partition,exceptions,2
scu_partition,hold_slack_ns,0.008927
scu_partition,period_ns,0.94117
scu_partition,power_mw,76.2001
scu_partition,setup_slack_ns,0.033577
scu_partition,synth_cells,18830
scu_partition,timed_endpoints,34672
scu_partition,wire_length_um,232106
