# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name scu_partition_$corner -cell_name scu_partition \
  $::env(VIEW_DIR)/scu_partition_$corner.lib

# ABSTRACT
# The supply pins are the M6 straps, where the top's grid lands.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/scu_partition.lef
}
