include = ["signoff/scu_partition.limits.toml", "signoff/scu_partition.budget.toml"]
design = "designs/scu_partition.json"

[files]
synth = "build/scu_partition/synth/scu_partition.v"
def = "build/scu_partition/final/scu_partition.def"
gds = "build/scu_partition/final/scu_partition.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/scu_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_partition_shift.sdc"]

# MACROS
# The kit's register file model has other ports than its LEF, so the bank model is named here.
[[macro]]
name = "fakeregfile_128x64"
model = ["ip/fakeregfile_128x64/fakeregfile_128x64.sv"]

# The partition is tested inside the top's testbench, whose RTL holds the monitor.
[[macro]]
name = "tv_monitor"
lef = "ip/tv_monitor/tv_monitor.lef"
lib = { SS = "ip/tv_monitor/tv_monitor_SS.lib", TT = "ip/tv_monitor/tv_monitor_TT.lib", FF = "ip/tv_monitor/tv_monitor_FF.lib" }
model = ["ip/tv_monitor/tv_monitor.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties the scan outputs low"

[power]
workload = "test=workload"
