# SLEW AFTER HOLD REPAIR
# Hold repair puts its small buffer ahead of whole nets, some of which feed
# dozens of bank pins, so the slew limits are repaired once more, and hold
# after that.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
