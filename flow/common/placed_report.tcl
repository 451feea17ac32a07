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

# WIRE LENGTH
# Each net's half perimeter counts for the unit of the cell that drives it,
# and nets on bank pins count again by port. Clock nets are left out. A
# buffer that repair added counts for the unit that drives its input.
proc unit_of {iterm} {
  while {1} {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[regexp {^(input|output)[0-9]+$} $name]} {
      return "(port buffers)"
    }
    if {![regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew)[0-9]+$} $name]} {
      break
    }
    set driver ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set driver [[$input getNet] getFirstOutput]
      }
    }
    if {$driver eq "" || $driver eq "NULL"} {
      return "(port)"
    }
    set iterm $driver
  }
  if {[string first . $name] < 0} {
    return "(partition level)"
  }
  return [regsub {[0-9]+$} [lindex [split $name .] 0] ""]
}

set bank_groups {wdata_in "write data" wmask_in "write data" waddr_in "write address" wen_in "write address"
  raddr_in "read address" ren_in "read address" rdata_out "read data"}
array set wire_length {}
array set wire_nets {}
set total_length 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set groups {}
  set driver "(port)"
  set clock 0
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK GCLK rclk wclk}} {
      set clock 1
      break
    }
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver [unit_of $iterm]
    }
    if {[[$inst getMaster] isBlock]} {
      set port [regsub {\[.*} $pin ""]
      if {[dict exists $bank_groups $port]} {
        lappend groups "bank [dict get $bank_groups $port]"
      }
    }
  }
  if {$clock} {
    continue
  }
  set box [$net getTermBBox]
  set length [expr {double([$box dx] + [$box dy]) / $dbu}]
  set total_length [expr {$total_length + $length}]
  foreach group [lsort -unique [concat [list $driver] $groups]] {
    if {![info exists wire_length($group)]} {
      set wire_length($group) 0.0
      set wire_nets($group) 0
    }
    set wire_length($group) [expr {$wire_length($group) + $length}]
    incr wire_nets($group)
  }
}
puts $summary "WIRE LENGTH (half perimeter, by driving unit and by bank port)"
puts $summary [format "%-20s %7s %10s %8s" group nets um "um/net"]
foreach group [lsort [array names wire_length]] {
  puts $summary [format "%-20s %7d %10.0f %8.2f" $group $wire_nets($group) $wire_length($group) \
    [expr {$wire_length($group) / $wire_nets($group)}]]
}
puts $summary [format "%-20s %7s %10.0f" "all signal nets" "" $total_length]
puts $summary ""

# DENSITY
# Cell area over the free area of each bin, with banks and their halos taken
# out. Rows are printed from north to south.
set columns 8
set rows 4
set bin_width [expr {double([$core dx]) / $columns}]
set bin_height [expr {double([$core dy]) / $rows}]
set halo_x [expr {$::env(MACRO_ROWS_HALO_X) * $dbu}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) * $dbu}]
for {set index 0} {$index < $columns * $rows} {incr index} {
  set bin_cells($index) 0.0
  set bin_free($index) [expr {$bin_width * $bin_height}]
}
proc overlap {low_a high_a low_b high_b} {
  return [expr {max(0.0, min($high_a, $high_b) - max($low_a, $low_b))}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set is_bank [[$inst getMaster] isBlock]
  set x_low [expr {[$box xMin] - ($is_bank ? $halo_x : 0)}]
  set x_high [expr {[$box xMax] + ($is_bank ? $halo_x : 0)}]
  set y_low [expr {[$box yMin] - ($is_bank ? $halo_y : 0)}]
  set y_high [expr {[$box yMax] + ($is_bank ? $halo_y : 0)}]
  for {set row 0} {$row < $rows} {incr row} {
    set bottom [expr {[$core yMin] + $row * $bin_height}]
    set dy [overlap $y_low $y_high $bottom [expr {$bottom + $bin_height}]]
    if {$dy == 0} {
      continue
    }
    for {set column 0} {$column < $columns} {incr column} {
      set left [expr {[$core xMin] + $column * $bin_width}]
      set area [expr {$dy * [overlap $x_low $x_high $left [expr {$left + $bin_width}]]}]
      set index [expr {$row * $columns + $column}]
      if {$is_bank} {
        set bin_free($index) [expr {$bin_free($index) - $area}]
      } else {
        set bin_cells($index) [expr {$bin_cells($index) + $area}]
      }
    }
  }
}
puts $summary [format "DENSITY (%% of free area, %d x %d bins of %.1f x %.1f um, north first)" \
  $columns $rows [expr {$bin_width / $dbu}] [expr {$bin_height / $dbu}]]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  set row_cells 0.0
  set row_free 0.0
  for {set column 0} {$column < $columns} {incr column} {
    set index [expr {$row * $columns + $column}]
    set row_cells [expr {$row_cells + $bin_cells($index)}]
    set row_free [expr {$row_free + $bin_free($index)}]
    lappend line [format "%4.0f" [expr {100.0 * $bin_cells($index) / max($bin_free($index), 1.0)}]]
  }
  puts $summary "[join $line { }]   row [format %3.0f [expr {100.0 * $row_cells / $row_free}]]"
}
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
