# DETAILED ROUTE OF A METAL REVISION
# laypnr routes the touched nets first, and keeps them to their guides'
# layers only when it routes without timing (-first_nets, -no_timing).
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -no_timing -first_nets [dict keys $touched]]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) != ""} {
  lappend route_arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_arguments
