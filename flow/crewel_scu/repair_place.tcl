source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# SETUP REPAIR
# Hold waits for the tree. Until then the partitions' clock pins are ideal,
# while their views carry the internal latency of about 220 ps, so every
# stream input would look like a hold miss of that size.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
