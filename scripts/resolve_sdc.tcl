set design $::env(RESOLVE_DESIGN)
set helper $::env(RESOLVE_HELPER)
set corners $::env(RESOLVE_CORNERS)

set given_file [expr {[info exists ::env(RESOLVE_REFERENCES)] ? $::env(RESOLVE_REFERENCES) : ""}]
foreach file [concat $::env(RESOLVE_LEFS) $::env(RESOLVE_NETLIST) $::env(RESOLVE_SPEF) $::env(RESOLVE_SDC) $helper $given_file] {
  if {![file readable $file]} {
    puts "RESOLVE FAIL $file is missing"
    exit 1
  }
}

# LIBRARIES, NETLIST AND PARASITICS
# Every corner is loaded, so that the reference register is the one nearest
# the mean arrival at all of them, and one SDC serves every corner.
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(RESOLVE_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
foreach lef $::env(RESOLVE_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESOLVE_NETLIST)
link_design $design
foreach corner $corners {
  read_spef -corner $corner $::env(RESOLVE_SPEF)
}
set ::clock_tree_built 1

# A mode may take its reference registers from another mode's file of
# "clock pin" lines, which each run writes beside its output.
set given {}
if {$given_file ne ""} {
  set channel [open $given_file]
  set given [string trim [read $channel]]
  close $channel
}

# NAMES OF OBJECTS
# A value that holds design objects is written back as a query by full name.
proc object_text {value} {
  set words {}
  set pins {}
  foreach word $value {
    if {[regexp {_p_Pin$} $word]} {
      lappend pins [get_full_name $word]
    } elseif {[regexp {_p_(Port|Clock|Instance|Net|LibertyCell)$} $word -> kind]} {
      error "a value holds a $kind object, which is not written back"
    } else {
      if {[llength $pins]} {
        lappend words "\[get_pins {[join $pins { }]}\]"
        set pins {}
      }
      lappend words $word
    }
  }
  if {[llength $pins]} {
    lappend words "\[get_pins {[join $pins { }]}\]"
  }
  return [join $words " "]
}

# Replaces each variable of a command by the text recorded for it, and
# refuses any command substitution other than an object query.
set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_clocks all_inputs all_outputs all_registers}
proc substitute {command} {
  global texts queries
  regsub -all {\{[^{}]*\}} $command {} bare
  foreach {- name} [regexp -all -inline {\[\s*(\w+)} $bare] {
    if {$name ni $queries} {
      error "\[$name\] is left in: $command"
    }
  }
  set result ""
  set start 0
  foreach {range -} [regexp -all -inline -indices {(?:\{\*\})?\$(\w+)} $command] {
    lassign $range from to
    regexp {(?:\{\*\})?\$(\w+)} [string range $command $from $to] -> name
    if {![dict exists $texts $name]} {
      error "\$$name has no value: $command"
    }
    append result [string range $command $start [expr {$from - 1}]] [dict get $texts $name]
    set start [expr {$to + 1}]
  }
  return "$result[string range $command $start end]"
}

# The helper propagates every clock once the tree is built, which the output
# must then state itself.
proc propagated {} {
  set names {}
  foreach clock [all_clocks] {
    if {[$clock is_propagated]} {
      lappend names [get_name $clock]
    }
  }
  return $names
}

# CONSTRAINTS
# Every command runs in this session as the sign-off reads it, and is written
# out with its variables and expressions replaced by their values. Comments
# that explain a procedure go with it.
set texts {}
set output {}
set references {}
proc resolve {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  resolve_lines $lines
}

proc resolve_lines {lines} {
  global texts output references helper
  set command ""
  set comments {}
  foreach line $lines {
    append command $line
    if {![info complete $command]} {
      append command "\n"
      continue
    }
    set trimmed [string trim $command]
    set command ""
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      if {[regexp {^#\s*[A-Z][A-Z ,-]+$} $trimmed] || $trimmed eq ""} {
        lappend output {*}$comments $trimmed
        set comments {}
      } else {
        lappend comments $trimmed
      }
      continue
    }
    set words [regexp -inline -all {\S+} $trimmed]
    set verb [lindex $words 0]
    if {$verb eq "proc"} {
      uplevel #0 $trimmed
      set comments {}
      continue
    }
    lappend output {*}$comments
    set comments {}

    # A choice between constraint sets is resolved to the branch taken.
    if {$verb eq "if"} {
      if {[llength $trimmed] != 5 || [lindex $trimmed 3] ne "else"} {
        error "unsupported if: $trimmed"
      }
      if {[uplevel #0 [list expr [lindex $trimmed 1]]]} {
        resolve_lines [split [lindex $trimmed 2] "\n"]
      } else {
        resolve_lines [split [lindex $trimmed 4] "\n"]
      }
      continue
    }
    if {$verb eq "source"} {
      set path [lindex $words 1]
      if {[file normalize $path] eq [file normalize $helper]} {
        uplevel #0 [list source $helper]
      } else {
        resolve $path
      }
      continue
    }
    if {[regexp {^set\s+(\w+)\s+(.+)$} $trimmed -> name expression]} {
      set before [propagated]
      set value [uplevel #0 $trimmed]
      if {[regexp {^\[\s*at_mean_arrival\s+(\S+)\s*\]$} $expression -> clock] && [dict exists $::given $clock]} {
        set value [list -clock $clock -reference_pin [get_pins [dict get $::given $clock]]]
        uplevel #0 [list set $name $value]
      }
      set after [lmap clock [propagated] { if {$clock in $before} continue; set clock }]
      if {[llength $after]} {
        lappend output "# The clocks are timed through the routed tree."
      }
      foreach clock $after {
        lappend output "set_propagated_clock \[get_clocks $clock\]"
      }
      regsub -all {\{[^{}]*\}} $expression {} bare
      if {[regexp {^\[\s*(get_\w+|all_\w+)(\s[^\[\]]*)?\]$} $bare]} {
        dict set texts $name [substitute $expression]
      } else {
        dict set texts $name [object_text $value]
        if {[regexp {^\[\s*at_mean_arrival\s+(\S+)\s*\]$} $expression -> clock]} {
          set pin [lindex $value [expr {[lsearch $value -reference_pin] + 1}]]
          if {$pin eq "" || [lsearch $value -reference_pin] < 0} {
            error "at_mean_arrival $clock gives no reference pin: is the clock tree built?"
          }
          dict set references $clock [get_full_name $pin]
          set listed "[join [lrange $::corners 0 end-1] {, }] and [lindex $::corners end]"
          lappend output "# Budgets on $clock count from [get_full_name $pin], the register nearest the mean" \
            "# clock arrival of the block's own registers at $listed."
          if {[dict exists $::given $clock]} {
            lappend output "# It is taken from the functional mode, where every register is clocked. With the" \
              "# test enable held at 1 the kit's clock gate passes no edge in OpenSTA."
          }
        }
      }
      continue
    }
    lappend output [substitute $trimmed]
    uplevel #0 $trimmed
  }
}

if {[catch {resolve $::env(RESOLVE_SDC)} message]} {
  puts "RESOLVE FAIL $message"
  exit 1
}
if {![dict size $references]} {
  puts "RESOLVE FAIL no at_mean_arrival in $::env(RESOLVE_SDC)"
  exit 1
}

# OFFSETS FROM THE MEAN
# How far each reference register lies from the mean arrival at each corner,
# where this mode's session clocks it.
foreach {clock pin} $references {
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $arrival $clock $corner]} {
      puts [format "REFERENCE %s %s %s mean %.1f ps, reference not clocked in this session" $clock $corner $pin $mean]
      continue
    }
    set latency [sta::time_sta_ui [dict get $arrival $clock $corner]]
    puts [format "REFERENCE %s %s %s mean %.1f ps, reference %.1f ps" $clock $corner $pin $mean $latency]
  }
}

# OUTPUT
# Blank lines are kept one at a time and never right after a section label.
set text [open $::env(RESOLVE_OUTPUT) w]
puts $text "# Written by scripts/resolve_sdc.tcl from $::env(RESOLVE_SDC) for the routed layout; do not edit."
set previous ""
foreach line $output {
  if {$line eq "" && ($previous eq "" || [regexp {^#\s*[A-Z][A-Z ,-]+$} $previous])} continue
  puts $text $line
  set previous $line
}
close $text
set text [open $::env(RESOLVE_OUTPUT).references w]
dict for {clock pin} $references {
  puts $text [list $clock $pin]
}
close $text
puts "RESOLVE PASS $::env(RESOLVE_OUTPUT)"
