set block [ord::get_db_block]

# REGIONS
# The regions steer global placement only. The detailed placer keeps every
# cell that belongs to no group out of a region, the buffers of the later
# repairs too, so the groups and regions are taken away here and the cells
# stay where global placement put them.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl
