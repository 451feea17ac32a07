read_db $::env(PLACED_DB)

# A flat netlist without the supply nets, and the placed DEF.
write_verilog $::env(PLACED_VERILOG)
write_def $::env(PLACED_DEF)
