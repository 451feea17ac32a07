# REPAIR ON THE ROUTED DESIGN
# A few read-out wires miss setup by tens of ps once extracted. They are
# routed again on faster layers or rebuffered, each change with its own
# detailed route. The margins are those of the earlier repairs, which the
# routing stage does not see.
repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" -setup_margin 10 -hold_margin 6
