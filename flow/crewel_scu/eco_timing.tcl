source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/crewel_scu_func.sdc

# CLOCK ARRIVALS
# Each register of the revision against the registers that it talks to.
set report [open $::env(REPORT_FILE) w]
proc arrival {pin corner} {
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\((?:ring_)?clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return NaN
  }
  return [expr {($early + $late) / 2}]
}
puts $report "clock arrival, ps: register, slow, fast"
foreach flop $::env(REPORT_FLOPS) {
  set pin [get_pins $flop/CLK]
  puts $report [format "  %-46s %7.1f %7.1f" $flop [arrival $pin slow] [arrival $pin fast]]
}
puts $report ""
close $report

# PATHS OF THE REVISION
proc section {title args} {
  set text [open $::env(REPORT_FILE) a]
  puts $text "=== $title"
  close $text
  report_checks {*}$args -fields {fanout cap slew} -digits 1 -format full_clock_expanded >> $::env(REPORT_FILE)
}
foreach flop $::env(REPORT_NEW_FLOPS) {
  section "setup into $flop" -path_delay max -corner slow -to [get_pins $flop/D]
  section "hold into $flop" -path_delay min -corner fast -to [get_pins $flop/D]
  section "setup from $flop" -path_delay max -corner slow -from [get_pins $flop/CLK]
  section "hold from $flop" -path_delay min -corner fast -from [get_pins $flop/CLK]
}
foreach pin $::env(REPORT_NEW_LOADS) {
  section "setup through $pin" -path_delay max -corner slow -through [get_pins $pin]
  section "hold through $pin" -path_delay min -corner fast -through [get_pins $pin]
}
section "worst setup path" -path_delay max -corner slow
section "worst hold path" -path_delay min -corner fast
