set sdc $::env(CHECK_SDC)
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $sdc] {
  if {![file readable $file]} {
    puts "SDC CHECK FAIL $file is missing"
    exit 1
  }
}

# SELF-CONTAINED
# No file is sourced, no variable or procedure is left, and every delay is a number.
set channel [open $sdc]
set text [read $channel]
close $channel
regsub -all {\{[^{}]*\}} $text {} bare
set left {}
foreach line [split $bare "\n"] {
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {^\s*(source|set|proc|if|foreach)\s} $line] || [regexp {\$|\[\s*(expr|at_mean_arrival|mean_clock_arrival)\M} $line]} {
    lappend left [string trim $line]
  }
}
if {[llength $left]} {
  puts "SDC CHECK FAIL [llength $left] lines are not resolved, first: [lindex $left 0]"
  exit 1
}

# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# CONSTRAINTS
# The log between these lines holds what reading the SDC reported.
puts "SDC READ BEGIN"
read_sdc $sdc
puts "SDC READ END"
puts "SDC CHECK read [llength [all_clocks]] clocks"
