source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/crewel_scu_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# LAYOUT
write_def $::env(REPORT_DIR)/crewel_scu.def

# SUMMARY
set report [open $::env(REPORT_DIR)/timing.rpt w]
puts $report "PLACED crewel_scu, slow corner, 5% derates, wires estimated from placement"
foreach clock {clk ring_clk} {
  set paths [find_timing_paths -path_delay max -path_group $clock]
  set slack [get_property [lindex $paths 0] slack]
  puts $report [format "%-9s worst setup slack %.1f ps" $clock $slack]
}
puts $report [format "design    WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report ""
close $report

# NAMED PATHS
proc section {title args} {
  set report [open $::env(REPORT_DIR)/timing.rpt a]
  puts $report "=== $title"
  close $report
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    {*}$args >> $::env(REPORT_DIR)/timing.rpt
}

section "retirement select loop" -from [get_cells u_retire.*] -to [get_cells u_retire.*]
section "merge across the spine" -through [get_pins {u_part*/rd_lanes[*] u_part*/rd_alive[*] u_part*/rd_last}]
section "output stage, into the output register" -to [get_cells u_merge.out_*]
section "output stage, output register to port" -to [get_ports out_*]
section "output stage, from out_ready" -from [get_ports out_ready]
section "worst path of the design"
