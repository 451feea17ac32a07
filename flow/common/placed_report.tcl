source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DESIGN)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT_DIR)/timing.rpt
set design $::env(DESIGN_NAME)
write_def $::env(REPORT_DIR)/$design.def

# SUMMARY
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
set summary [open $report w]
puts $summary "PLACED $design"
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (slow corner)" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps (fast corner, no tree yet)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "utilization %.1f%% (%d instances, %.0f um2 in a core of %.0f um2)" [expr {100.0 * $cell_area / $core_area}] $cells $cell_area $core_area]
puts $summary ""
close $summary

# PATHS
report_checks -path_delay max -group_path_count 30 -format end >> $report
foreach unit $::env(REPORT_UNITS) {
  set endpoints [get_pins -quiet "${unit}.*/D"]
  if {![llength $endpoints]} {
    continue
  }
  set text [open $report a]
  puts $text "\nWORST PATH INTO $unit"
  close $text
  report_checks -path_delay max -to $endpoints -fields {fanout cap slew} -digits 1 >> $report
}
set text [open $report a]
puts $text "\nWORST FUNCTIONAL PATH (register data pins, bank pins and outputs)"
close $text
set functional [concat [get_pins -quiet */D] [get_pins -quiet {*/wdata_in* */wmask_in* */waddr_in* */raddr_in* */wen_in */ren_in}] [all_outputs]]
report_checks -path_delay max -to $functional -fields {fanout cap slew} -digits 1 >> $report

set text [open $report a]
puts $text "\nWORST PATHS"
close $text
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
