# PARTITION PORT BUDGETS
# The stream ports keep the top's 425 ps plus 35 ps for the top's port buffer and edge band.
# Spine ports meet a top register on the other side, and the top keeps 620 ps for its wiring.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "throttle"
modes = ["func"]
input_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "retired_tag"
modes = ["func"]
input_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "bound_*"
modes = ["func"]
output_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
