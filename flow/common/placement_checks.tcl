source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DESIGN)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures 0
proc fail {text} {
  incr ::failures
  puts "CHECK FAIL $text"
}

# CONSTRAINTS
# A constraint that matches nothing shows as a warning while the SDC is read;
# the make rule looks for those in this log.
set gaps $::env(CHECK_DIR)/check_setup_[file rootname [file tail $::env(CHECK_SDC)]].txt
if {$::env(CHECK_MODE) eq "func"} {
  check_setup -verbose > $gaps.all
} else {
  # With scan_en held at 1 the timer passes no edge through the clock gates,
  # so the gated registers look unclocked in shift mode. Sign-off times them,
  # and only the other gaps are checked here.
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks > $gaps.all
}

# The spare flops' clocks are tied low by design (specification, Spare
# cells), so their clock pins leave the list of unclocked register pins.
# Every other gap stays, and so does that list's heading if any other pin is
# left on it.
set channel [open $gaps.all]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set kept {}
set heading ""
set items {}
set spare_clocks 0
foreach line [concat $lines [list "END"]] {
  if {$line eq "" || [string match {[ \t]*} $line]} {
    if {[string match "*unclocked register*" $heading] && [regexp {^\s+spare_c[0-9]+_[0-9]+_sdfhx1/CLK$} $line]} {
      incr spare_clocks
    } else {
      lappend items $line
    }
    continue
  }
  if {$heading ne "" && ([llength $items] || ![string match "*unclocked register*" $heading])} {
    lappend kept $heading {*}$items
  }
  set heading $line
  set items {}
}
set channel [open $gaps w]
if {[llength $kept]} {
  puts $channel [join $kept "\n"]
}
close $channel
puts "CHECK $::env(CHECK_MODE): $spare_clocks spare flop clock pins, tied by design, left out of the unclocked pins"
if {[file size $gaps] > 0} {
  fail "constraint gaps in $::env(CHECK_MODE) mode, see $gaps"
}

# MACROS
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    fail "macro $name is off the placement grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  fail "no macro found"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies supply pins in all are not on a supply net"
}
# Cells are not yet legal after global placement, so only the grid, the
# taps and the macros are held to a connected grid here.
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "grid of $net_name: $message"
  }
}

puts "CHECK $::env(CHECK_MODE): $failures failures, [llength $macros] macros"
if {$failures} {
  exit 1
}
