# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set libraries [dict get [dict create \
  SS $::env(SLOW_LIB_FILES) \
  TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  FF $::env(FAST_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name scu_partition_$corner -cell_name scu_partition \
  $::env(VIEW_DIR)/scu_partition_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/scu_partition.lef
}
