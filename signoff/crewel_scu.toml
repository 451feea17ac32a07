include = ["signoff/crewel_scu.limits.toml", "flow/crewel_scu/bump_sources.toml"]
design = "designs/crewel_scu.json"
# The timing audit of the clocks, sdc, constrained and exceptions checks runs
# about 55 minutes on its own at this size, and passed the 60-minute time-out
# only on an idle machine.
patience = 3

# The layout's build folder; another can be judged with -D build=NAME.
[vars]
build = "crewel_scu"

[files]
synth = "build/crewel_scu/synth/crewel_scu.v"
def = "build/$build/final/crewel_scu.def"
gds = "build/$build/final/crewel_scu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/crewel_scu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crewel_scu_shift.sdc"]

# MACROS
# The kit's register file model has other ports than its LEF, so the bank model is named here.
[[macro]]
name = "fakeregfile_128x64"
model = ["ip/fakeregfile_128x64/fakeregfile_128x64.sv"]

[[macro]]
name = "tv_monitor"
lef = "ip/tv_monitor/tv_monitor.lef"
lib = { SS = "ip/tv_monitor/tv_monitor_SS.lib", TT = "ip/tv_monitor/tv_monitor_TT.lib", FF = "ip/tv_monitor/tv_monitor_FF.lib" }
model = ["ip/tv_monitor/tv_monitor.sv"]

# The partition's own sign-off run, which the levels check needs, is named
# here: further drc draws of the partition under build/signoff are runs of
# the same name that judge drc alone.
[[macro]]
name = "scu_partition"
report = "build/signoff/scu_partition/report.json"
lef = "build/scu_partition/views/scu_partition.lef"
gds = "build/scu_partition/views/scu_partition.gds"
lib = { SS = "build/scu_partition/views/scu_partition_SS.lib", TT = "build/scu_partition/views/scu_partition_TT.lib", FF = "build/scu_partition/views/scu_partition_FF.lib" }

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Scan ports carry no functional data, so functional mode gives them a nominal 100 ps.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Shift mode keeps the functional budgets, and the scan ports take half the 10 ns period.
[[timing.port]]
name = "strm*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tvmon.alarm"]
reason = "the monitor's droop alarm is an asynchronous level; it enters the core domain at u_alarm.u_alarm_sync and the ring domain at u_mon_if.u_live_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_alarm.alarm_count"]
reason = "Gray-coded count of alarm edges, from the core domain into the ring domain at u_mon_if.u_count_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.throttle_enable"]
reason = "static CTRL bit from the ring domain into the core domain at u_alarm.u_enable_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and enters its own domain through a two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "ring_scan_in", "ring_scan_out"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties the scan outputs low, and the top's own chain segments are inserted between partition 7's scan outputs and the scan output ports"

[power]
workload = "test=workload"

# FUNCTION
# The alarm edge counter read over the ring after core resets, at the top's
# ports; the locked bench reads only ALARM's live bit after a core reset.
[[extra_bench]]
top = "crewel_scu_alarm_reset_tb"
files = ["tb/tv_monitor_stim.sv", "tests/alarm_reset/crewel_scu_alarm_reset_tb.sv"]
plusargs = ["+test=alarm_reset"]
timescale = "1ns/1ps"
