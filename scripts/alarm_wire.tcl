# The monitor's alarm is a level with no timing arc, so the constraints' bound
# of one core period from u_tvmon/alarm names no start point and times nothing.
# This session gives the pin a start point of its own, a virtual clock that no
# other constraint names, and bounds every path from it to the core and ring
# synchronizers' first stages by the constraints' figure, with no clock
# latency. It reads the top's routed netlist and parasitics at one corner.
set corner $::env(ALARM_CORNER)
set report_file $::env(ALARM_REPORT)
set bound_ps $::env(ALARM_BOUND_PS)
set failures {}

proc finish {summary} {
  set text [open $::report_file w]
  puts $text $summary
  if {[file exists $::report_file.paths]} {
    set paths [open $::report_file.paths]
    puts -nonewline $text [read $paths]
    close $paths
    file delete $::report_file.paths
  }
  close $text
  puts $summary
  exit [expr {[string match "*FAIL*" $summary] ? 1 : 0}]
}

# INPUTS
foreach file [concat $::env(ALARM_LEFS) $::env(ALARM_LIBS) $::env(ALARM_NETLIST) $::env(ALARM_SPEF) \
  $::env(ALARM_SDC)] {
  if {![file readable $file]} {
    lappend failures "missing $file"
  }
}
if {[llength $failures]} {
  finish "ALARM WIRE $corner FAIL [join $failures {, }]"
}

foreach lef $::env(ALARM_LEFS) {
  read_lef $lef
}
foreach lib $::env(ALARM_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ALARM_NETLIST)
if {[catch {link_design crewel_scu} message]} {
  finish "ALARM WIRE $corner FAIL link ($message)"
}
read_spef $::env(ALARM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ALARM_SDC)
set_propagated_clock [all_clocks]

# START POINT
# The virtual clock's period is ten times the bound. Each path must be timed by
# the constraints' own set_max_delay, and not by the clocks' edges.
set source [get_pins -quiet u_tvmon/alarm]
if {$source eq ""} {
  finish "ALARM WIRE $corner FAIL u_tvmon/alarm is not in the netlist"
}
create_clock -name alarm_source -period [expr {10 * $bound_ps}]
set_input_delay 0 -clock alarm_source $source

# ENDPOINTS
# The alarm must reach exactly two registers, the core's and the ring's
# synchronizer first stages, and each must be held to the bound.
set found [find_timing_paths -through $source -path_delay max -group_path_count 100 -endpoint_path_count 1]
set names [lsort [lmap path $found { get_full_name [get_property $path endpoint] }]]
set stages [lsearch -all -inline $names {*sync.stage1*}]
if {[llength $names] != 2 || [llength $stages] != 2} {
  lappend failures "the alarm reaches [llength $names] endpoints ([join $names {, }]), not two synchronizer first stages"
}

set paths [open $report_file.paths w]
set worst ""
foreach path $found {
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set required [expr {$arrival + $slack}]
  puts $paths [format "%-45s arrival %6.1f ps  required %6.1f ps  slack %6.1f ps" $end $arrival $required $slack]
  if {![$path is_path_delay] || $required > $bound_ps} {
    lappend failures "$end is timed by its clocks (required at $required ps), so the constraints' bound of $bound_ps ps does not hold it"
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    lappend failures "$end misses by [expr {-$slack}] ps"
  }
}
puts $paths "\n=== worst path from u_tvmon/alarm"
close $paths
report_checks -through $source -path_delay max -format full_clock_expanded -digits 1 >> $report_file.paths

if {[llength $failures]} {
  finish "ALARM WIRE $corner FAIL [join $failures {; }]"
}
finish [format "ALARM WIRE %s PASS worst slack %.1f ps against a bound of %s ps, %d first stages" $corner $worst \
  $bound_ps [llength $found]]
