set source $::env(PORTS_SOURCE)
set design $::env(PORTS_DESIGN)
set output $::env(PORTS_OUTPUT)
foreach file [concat $::env(PORTS_LEFS) $::env(PORTS_LIBS) $::env(PORTS_NETLISTS) $::env(PORTS_SPEF)] {
  if {![file readable $file]} {
    puts "PORTS FAIL $file is missing"
    exit 1
  }
}

foreach lef $::env(PORTS_LEFS) {
  read_lef $lef
}
foreach library $::env(PORTS_LIBS) {
  read_liberty $library
}

# DESIGN
# The model is linked as the one cell of a wrapper with the block's ports,
# taken from the routed netlist's header. Flat, both levels' routed netlists
# are linked and each copy of the partition reads its parasitics under its
# own instance path.
if {$source eq "model"} {
  set channel [open [lindex $::env(PORTS_NETLISTS) end]]
  set text [read $channel]
  close $channel
  set start [string first "module $design " $text]
  set end [string first "endmodule" $text $start]
  if {$start < 0 || $end < 0 || ![regexp {\(([^;]*)\);} [string range $text $start $end] -> ports]} {
    puts "PORTS FAIL no module $design in the netlist"
    exit 1
  }
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} [string range $text $start $end]]
  set names [lmap port [split $ports ,] { string trim $port }]
  set wrapper [file rootname $output]_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${design}_model ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $design u_block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${design}_model
} else {
  foreach netlist $::env(PORTS_NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $design
  set partitions [get_cells -filter "ref_name =~ $::env(PORTS_PARTITION)*" *]
  if {[llength $partitions] != $::env(PORTS_PARTITION_COUNT)} {
    puts "PORTS FAIL [llength $partitions] partitions linked"
    exit 1
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PORTS_PARTITION_SPEF)
  }
  read_spef $::env(PORTS_SPEF)
}

# CONSTRAINTS
# Each port is timed against the clock at its own pin with no outside delay,
# so that a slack gives the port's setup, hold or clock-to-output figure. The
# functional mode's case analysis, the outputs' 5 fF load and the 5% derates
# hold in both sessions. The model takes the derates on its delay arcs, as it
# will at the next level, and its setup and hold arcs already include them.
# The 10% on the cells with a typical view only is inside the model.
foreach {clock period} $::env(PORTS_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports $::env(PORTS_SCAN_ENABLE)]
set_load $::env(PORTS_LOAD) [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$source ne "model"} {
  foreach cell $::env(PORTS_TYPICAL_CELLS) {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$cell]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$cell]
  }
}

set clocks [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[get_clocks -quiet $name] ne "" || $name eq $::env(PORTS_SCAN_ENABLE)} continue
  set clock [lindex $::env(PORTS_CLOCKS) 0]
  foreach {pattern owner} $::env(PORTS_CLOCK_OF) {
    if {[string match $pattern $name]} {
      set clock $owner
      break
    }
  }
  dict set clocks $name $clock
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# FIGURES
# Input: setup is the period less the setup slack, hold is the negative hold
# slack. Output: the latest clock to output is the period less the setup
# slack, the earliest is the hold slack. A port that no path reaches has none.
set channel [open $output w]
puts $channel "port\tdirection\tclock\tlate_ps\tearly_ps"
dict for {name clock} $clocks {
  set port [get_ports $name]
  set period [dict get $::env(PORTS_CLOCKS) $clock]
  set late [get_property $port slack_max]
  set early [get_property $port slack_min]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set late [expr {[string is double -strict $late] && abs($late) < 1e20 ? $period - $late : "none"}]
    set early [expr {[string is double -strict $early] && abs($early) < 1e20 ? -$early : "none"}]
  } else {
    set late [expr {[string is double -strict $late] && abs($late) < 1e20 ? $period - $late : "none"}]
    set early [expr {[string is double -strict $early] && abs($early) < 1e20 ? $early : "none"}]
  }
  foreach value {late early} {
    if {[set $value] ne "none"} {
      set $value [format %.2f [set $value]]
    }
  }
  puts $channel "$name\t$direction\t$clock\t$late\t$early"
}
close $channel
puts "PORTS PASS [dict size $clocks] ports in $output"
