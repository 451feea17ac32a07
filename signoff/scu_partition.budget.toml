# PARTITION PORT BUDGETS
# The stream ports keep the top's 376 ps plus 35 ps for the top's port buffer and edge band.
# Their minimum of 10 ps is the top's port buffer (BUFx2) at FF with the early derate, the
# least delay in its Liberty table, 10.4 ps. The edge band's wire only adds to it.
# Spine ports meet a top register on the other side. The partition keeps 321 ps for its port
# register and buffer, and the top 512 ps for its wiring.
# The same delays hold in shift mode, because wires and top logic do not follow the period.
[[timing.port]]
name = "in_*"
input_ns = [0.010, 0.411]
output_ns = [0.0, 0.411]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.512]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "throttle"
input_ns = [0.0, 0.512]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "desc_*"
input_ns = [0.0, 0.512]
output_ns = [0.0, 0.512]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "bound_*"
output_ns = [0.0, 0.512]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rd_grant"
input_ns = [0.0, 0.512]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# The top's first spine stage takes 603 ps of the read-out outputs.
[[timing.port]]
name = "rd_*"
output_ns = [0.0, 0.603]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# The scan enable is held in every mode and keeps no budget.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.512]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.512]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
