set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# BANKS
# The banks are found by their master and ordered by name, west to east.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 8} {
  utl::error FLW 901 "expected 8 banks, found [llength $banks]"
}

# ROW OF FACING PAIRS
# Each pair has an MY bank on its west side and an R0 bank on its east side,
# so both pin edges face the channel between them. Pairs stand back to back,
# and the leftover core width goes into the four channels, so that no short
# row is left beside a macro.
set master [[lindex $banks 0 1] getMaster]
set bank_width [$master getWidth]
set bank_height [$master getHeight]
set bank_slot [expr {(($bank_width + $site_width - 1) / $site_width) * $site_width}]
set channel [expr {(([$core dx] - 8 * $bank_slot) / 4 / $site_width) * $site_width}]
set pair_pitch [expr {2 * $bank_slot + $channel}]

# The row is centred in the core, on a row boundary.
set free_rows [expr {([$core dy] - $bank_height) / $row_height}]
set bank_y [expr {[$core yMin] + ($free_rows / 2) * $row_height}]

set index 0
foreach entry $banks {
  set inst [lindex $entry 1]
  set pair [expr {$index / 2}]
  set x [expr {[$core xMin] + $pair * $pair_pitch}]
  if {$index % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
    set x [expr {$x + $bank_slot + $channel}]
  }
  $inst setOrient $orientation
  $inst setLocation $x $bank_y
  $inst setPlacementStatus FIRM
  incr index
}

utl::info FLW 902 "banks placed: channel [expr {double($channel + $bank_slot - $bank_width) / $dbu}] um, row at [expr {double($bank_y) / $dbu}] um"
