kind = "block"
kit = "asap7"
cells = 28000                      # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.5                  # top's share of 2.5% a rail; also the monitor's pins

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.tv_monitor = 0.4

[timing]
max_delay_ns = 0.833               # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.83333                # 1.2 GHz grade; 0.94117 (1.0625 GHz) up to release 1.2
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                    # 200 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "strm*"                     # stream links, both directions
modes = ["func"]
input_ns = [0.0, 0.376]           # 425 ps of 941.17, the same 45.2% of the period
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "out_*"                     # wave output, both directions
modes = ["func"]
input_ns = [0.0, 0.416]           # 470 ps of 941.17, the same 49.9% of the period
output_ns = [0.0, 0.416]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_accept_ppm"        # slowest stream, sustained workload
min = 1000000

[[goal]]
figure = "bench_emit_ppm"          # output beats a cycle, saturated
min = 1000000

[[goal]]
figure = "bench_wave_latency_cycles"
max = 12

[[goal]]
figure = "bench_alarm_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"            # block outline at RTL freeze, 738.72 x 247.86 um
max = 183100
