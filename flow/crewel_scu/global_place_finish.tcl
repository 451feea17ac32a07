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

# HALF REGISTERS
# They were fixed for global placement alone. Repairs may size them up, and
# the detailed placer must then be free to move them the few sites needed.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match u_merge.*_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl
