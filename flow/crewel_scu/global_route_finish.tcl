# REPAIR ON THE GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper {*}[expr {[info exists ::env(SCU_GLOBAL_ROUTE_REPAIR_OPTIONS)] ? $::env(SCU_GLOBAL_ROUTE_REPAIR_OPTIONS) : ""}]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
