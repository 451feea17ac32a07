kind = "block"
kit = "asap7"
cells = 48000                      # twice the partition estimate of 24,000

[limits]
ir_drop_pct = 1.0                  # partition's share of 2.5% a rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.6

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.83333                # 1.2 GHz grade; 0.94117 (1.0625 GHz) up to release 1.2
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"            # partition outline at RTL freeze, 176.04 x 90.18 um for 48%
max = 15876
