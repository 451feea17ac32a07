# REPAIR ON THE GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper

# The functional constraints hold scan_en at 0, so no repair sees the slew of
# its tree, which sign-off checks in both modes. The tree's slew was last
# repaired on placement estimates, and the routed wire from the port to the
# root buffers then read 1.48 ns against 0.32 ns. It is repaired again here on
# the global routes, with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
