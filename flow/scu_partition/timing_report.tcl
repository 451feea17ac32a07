source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DESIGN).odb
read_sdc $::env(RESULTS_DIR)/$::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# Placement and global routes are estimated; a routed design is read from
# the extracted SPEF at each corner, as sign-off reads it.
switch $::env(REPORT_PARASITICS) {
  placement {
    set_wire_rc -clock -layers [list $::env(MIN_CLK_ROUTING_LAYER) $::env(SCU_CLOCK_TOP_LAYER)]
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(REPORT_PARASITICS)
    }
  }
}

# SUMMARY
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report $::env(REPORT_FILE)
set summary [open $report w]
puts $summary "$::env(REPORT_STAGE) $::env(DESIGN_NAME)"
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (slow corner)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps (fast corner)" \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts $summary [format "utilization %.1f%% (%d instances, %.0f um2 in a core of %.0f um2)" \
  [expr {100.0 * $cell_area / $core_area}] $cells $cell_area $core_area]
close $summary

# PATHS
report_clock_skew -setup -corner slow >> $report
report_clock_skew -hold -corner fast >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# PATH CLASSES
source $::env(PROJECT_ROOT)/flow/common/path_classes.tcl
path_classes $report [list \
  "tail-pointer loop" {-from [get_cells u_slot_alloc.tail*] -to [get_cells u_slot_alloc.tail*]} \
  "stream inputs" {-from [get_ports {in_valid in_lanes[*] in_alive[*] in_tag[*] in_end}]} \
  "stream inputs into the input FIFO's clock gates" {-from [get_ports in_*] -to [get_pins u_in_port.*/ENA]} \
  "credit output" {-to [get_ports in_credit]} \
  "grant into the bank reads" {-from [get_ports rd_grant]} \
  "throttle, descriptor credit and reset inputs" {-from [get_ports {throttle desc_credit rst_n}]} \
  "read-out outputs" {-to [get_ports {rd_lanes[*] rd_alive[*] rd_last}]} \
  "descriptor and bound outputs" {-to [get_ports {desc_* bound_*}]} \
  "register to register" {-from [all_registers] -to [all_registers]} \
]
