source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DESIGN).odb
source $::env(PLATFORM_DIR)/setRC.tcl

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

# The committed constraints, with the port budgets against the tree.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/crewel_scu_func.sdc

# SUMMARY
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}

set report $::env(REPORT_FILE)
set summary [open $report w]
puts $summary "$::env(REPORT_STAGE) $::env(DESIGN_NAME)"
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (slow corner)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps (fast corner)" \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts $summary [format "top cells %d, %.0f um2 without fill and macros" $cells $cell_area]
puts $summary [format "clk mean register arrival %.1f ps (slow), %.1f ps (fast)" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
proc clock_arrival {pin corner} {
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return NaN
  }
  return [expr {($early + $late) / 2}]
}
foreach partition {0 1 2 3 4 5 6 7} {
  set pin [get_pins u_part$partition/clk]
  puts $summary [format "u_part%d/clk arrival %.1f ps (slow), %.1f ps (fast)" $partition \
    [clock_arrival $pin slow] [clock_arrival $pin fast]]
}
puts $summary ""
close $summary

# PATHS
proc section {title args} {
  set text [open $::env(REPORT_FILE) a]
  puts $text "=== $title"
  close $text
  report_checks {*}$args -fields {fanout cap slew} -digits 1 >> $::env(REPORT_FILE)
}

report_clock_skew -setup -corner slow >> $report
report_clock_skew -hold -corner fast >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
section "worst setup path" -path_delay max -corner slow
section "worst hold path" -path_delay min -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# PATH CLASSES
source $::env(PROJECT_ROOT)/flow/common/path_classes.tcl
path_classes $report [list \
  "read-out spine, partition to half register" {-through [get_pins {u_part*/rd_lanes[*] u_part*/rd_alive[*] u_part*/rd_last}]} \
  "read-out spine, half register to output stage" {-from [get_cells {u_merge.west_* u_merge.east_* u_merge.half_*}]} \
  "retirement select loop" {-from [get_cells u_retire.*] -to [get_cells u_retire.*]} \
  "out_ready into the output stage and beat count" {-from [get_ports out_ready]} \
  "output register to port" {-to [get_ports out_*]} \
  "stream inputs into the partitions" {-from [get_ports strm*]} \
  "stream credits" {-to [get_ports strm*]} \
  "descriptor and bound ports into the top" {-through [get_pins {u_part*/desc_valid u_part*/desc_tag[*] u_part*/desc_count[*] u_part*/bound_*}]} \
  "grant, credit, throttle and reset into the partitions" {-to [get_pins {u_part*/rd_grant u_part*/desc_credit u_part*/throttle u_part*/rst_n}]} \
  "crossings and asynchronous inputs" {-from [list [get_clocks ring_clk] [get_ports {rst_n ring_rst_n}] [get_pins u_tvmon/alarm]] -to [get_clocks clk]} \
  "core to ring crossing" {-from [get_clocks clk] -to [get_clocks ring_clk]} \
  "ring clock domain" {-from [get_clocks ring_clk] -to [get_clocks ring_clk]} \
]
