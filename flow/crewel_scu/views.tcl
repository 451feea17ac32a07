# One corner a session, as for the partition: with several loaded, every view
# would get the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_liberty $::env(PARTITION_VIEW_DIR)/scu_partition_$corner.lib
read_liberty $::env(PROJECT_ROOT)/ip/tv_monitor/tv_monitor_$corner.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name crewel_scu_$corner -cell_name crewel_scu \
  $::env(VIEW_DIR)/crewel_scu_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/crewel_scu.lef
}
