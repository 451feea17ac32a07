set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set reference_file $::env(FLAT_REFERENCE)
set dry_run [expr {$::env(FLAT_TOP_SPEF) eq ""}]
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
set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) \
  $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF) $::env(FLAT_TOP_SPEF) $reference_file]
foreach file $inputs {
  if {![file readable $file]} {
    lappend failures "missing $file"
  }
}
if {[llength $failures]} {
  finish "$mode $corner  FAIL [join $failures {, }]"
}

# LIBRARIES AND NETLISTS
# The partition is linked as its routed netlist, so no view of it is read.
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design -hier crewel_scu} message]} {
  finish "$mode $corner  FAIL link ($message), a cell or module of the netlists is not found"
}

# UNLINKED CELLS
# Every leaf instance must have a Liberty cell, except the physical-only
# masters (taps, fill, decap), which carry no timing.
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  lappend unlinked [get_full_name $inst]
}
if {[llength $unlinked]} {
  lappend failures "[llength $unlinked] unlinked cells ([lrange $unlinked 0 4])"
}

# PARASITICS
# The link gives each copy of the partition a module name of its own.
set partitions {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  if {[string match scu_partition* [get_property $cell ref_name]]} {
    lappend partitions $cell
  }
}
if {[llength $partitions] != 8} {
  lappend failures "[llength $partitions] partitions linked"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
}
if {!$dry_run} {
  read_spef $::env(FLAT_TOP_SPEF)
}

# PORT REFERENCE
# Ports count from the register that the top's sign-off chose for this mode
# and corner, taken from the constraints as it read them. Flat, the helper
# would take the partitions' registers into the mean as well. A dry run has no
# such sign-off and keeps the helper's flat choice.
if {$reference_file ne ""} {
  set text [open $reference_file]
  set sdc_read [read $text]
  close $text
  set references {}
  foreach clock {clk ring_clk} {
    set pattern {-clock \[get_clocks \{CLOCK\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
    set pattern [string map [list CLOCK $clock] $pattern]
    set names [lsort -unique [lmap {line name} [regexp -all -inline -- $pattern $sdc_read] { set name }]]
    if {[llength $names] != 1} {
      lappend failures "[llength $names] port references for $clock in $reference_file"
      continue
    }
    set pin [get_pins -quiet [lindex $names 0]]
    if {$pin eq ""} {
      lappend failures "port reference [lindex $names 0] not found"
      continue
    }
    foreach partition $partitions {
      if {[string match "[get_full_name $partition]/*" [get_full_name $pin]]} {
        lappend failures "port reference [get_full_name $pin] lies in [get_full_name $partition]"
      }
    }
    dict set references $clock [get_full_name $pin]
  }
  if {[dict size $references] == 2} {
    set ::port_reference $references
  }
} elseif {!$dry_run} {
  lappend failures "no port reference, since the top's sign-off has not timed this layout"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's functional constraints cut the scan hops between partitions at the
# partitions' scan pins, which are endpoints there and hierarchical pins here,
# where -to can't name them. The same cut is made through those pins: with
# scan_en held at 0 the hops carry no functional data, and shift mode times them.
if {$mode eq "func"} {
  set_false_path -through [get_pins {u_part*/scan_in[*]}]
}

# The register file has only a typical view, so its arcs get 10% both ways,
# as in the partition's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ANNOTATION
# Only a few drivers without parasitics are allowed (nets without wires). A
# net across a partition port is joined from both levels' SPEF, and is partly
# annotated when one level lacks its side.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated_list [open $report_file.unannotated w]
puts $unannotated_list $annotation
close $unannotated_list
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  lappend failures "annotation report not parsed"
  set unannotated unknown
  set partial unknown
} else {
  # A driver whose net has no load (an unused half-adder output, say) has no
  # wire to annotate, and is not counted.
  set dangling 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 &&
                       [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr dangling
    }
  }
  set unannotated [expr {$unannotated - $dangling}]
  if {!$dry_run && $unannotated + $partial > $unannotated_limit} {
    lappend failures "[expr {$unannotated + $partial}] unannotated drivers (limit $unannotated_limit)"
  }
}

# SLACK
# Every path is judged, ports included. The register-to-register figure is
# given beside it.
set registers [all_registers]
set slack {}
foreach {side name} {max setup min hold} {
  set worst [worst_slack -$side]
  set internal 1e30
  foreach path [find_timing_paths -path_delay $side -from $registers -to $registers -group_path_count 1] {
    set internal [expr {min($internal, [get_property $path slack])}]
  }
  if {$worst < 0} {
    lappend failures $name
  }
  if {$worst > 1e20} {
    append slack [format "  %s WNS none" $name]
  } else {
    append slack [format "  %s WNS %.1f ps" $name $worst]
  }
  if {$internal < 1e20} {
    append slack [format " (register to register %.1f ps)" $internal]
  }
}

# PATH SECTIONS
# Paths across the partition boundary are register to register, so that the
# port budgets don't hide them.
set partition_inputs [get_pins -of_objects $partitions -filter "direction == input"]
set partition_outputs [get_pins -of_objects $partitions -filter "direction == output"]
set data_inputs [all_inputs -no_clocks]
# The stream inputs are listed apart, since the other inputs' paths can fill
# the input section: they enter each partition through the top's edge band.
set stream_inputs {}
foreach port $data_inputs {
  if {[string match strm* [get_full_name $port]]} {
    lappend stream_inputs $port
  }
}
set sections [list \
  "setup, top into the partitions" [list -path_delay max -from $registers -through $partition_inputs -to $registers] \
  "setup, partitions into the top" [list -path_delay max -from $registers -through $partition_outputs -to $registers] \
  "hold, top into the partitions" [list -path_delay min -from $registers -through $partition_inputs -to $registers] \
  "hold, partitions into the top" [list -path_delay min -from $registers -through $partition_outputs -to $registers] \
  "setup, input ports" [list -path_delay max -from $data_inputs] \
  "setup, output ports" [list -path_delay max -to [all_outputs]] \
  "hold, input ports" [list -path_delay min -from $data_inputs] \
  "setup, stream inputs" [list -path_delay max -from $stream_inputs] \
  "hold, stream inputs" [list -path_delay min -from $stream_inputs] \
  "hold, output ports" [list -path_delay min -to [all_outputs]] \
  "worst setup paths" [list -path_delay max] \
  "worst hold paths" [list -path_delay min]]
set paths [open $report_file.paths w]
if {[catch {format %.1f [mean_clock_arrival clk]} mean_arrival]} {
  set mean_arrival unknown
}
puts $paths "\n$mode $corner: clk mean register arrival $mean_arrival ps, the partitions' registers included"
if {[info exists ::port_reference]} {
  dict for {clock name} $::port_reference {
    sta::with_output_to_variable text {report_arrival -digits 1 [get_pins $name]}
    set arrival unknown
    regexp "\\($clock \\^\\) r (\\S+:\\S+)" $text -> arrival
    puts $paths "$mode $corner: $clock ports count from $name, clock arrival $arrival ps"
  }
}
foreach {title options} $sections {
  sta::with_output_to_variable text {report_checks {*}$options -group_path_count 3 -fields {fanout cap slew} -digits 1}
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    lappend failures "no path for $title"
  }
  puts $paths "\n=== $mode $corner: $title\n$text"
}
close $paths

# SUMMARY
set verdict PASS
if {[llength $failures]} {
  set verdict "FAIL [join $failures {, }]"
} elseif {$dry_run} {
  set verdict "DRY RUN, the top's parasitics not read"
}
finish [format "%-5s %s%s  unannotated %s, partly %s  %s" $mode $corner $slack $unannotated $partial $verdict]
