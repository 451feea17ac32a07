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

# The row stands low in the core, on a row boundary, with a band below its
# halo for the read-out register and the output buffers. The logic that feeds
# the banks then gets the north of the core.
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set band [expr {round($::env(SCU_READOUT_BAND) * $dbu) + $halo}]
set bank_y [expr {[$core yMin] + (($band + $row_height - 1) / $row_height) * $row_height}]

# PINS ON M4 TRACKS
# The router reaches the bank pins along M4, so they must lie on its tracks.
# A row steps the tracks' phase by 30 nm of their 48 nm pitch, and the banks
# move north by whole rows until the pins' phase fits.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_offset m4_count m4_pitch
set pin_y ""
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {$pin_y eq "" && [[$box getTechLayer] getName] eq "M4"} {
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set steps 0
while {($bank_y + $pin_y - $m4_offset) % $m4_pitch} {
  incr bank_y $row_height
  if {[incr steps] > $m4_pitch} {
    utl::error FLW 904 "no row puts the bank pins on M4 tracks"
  }
}

# PIN EDGE AND M5 TRACKS
# The pins are small squares on the bank's edge. An M5 track a few nm inside
# that edge makes the router's vias to them break the spacing rules. A west
# pin edge (R0) can sit exactly on a track; an east one (MY) can't on this
# site grid, and is kept at least 42 nm clear of the track inside it. Banks
# move by whole sites into their channel, which steps the phase by 6 nm.
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$track_grid getGridPatternX 0] track_offset track_count track_pitch
proc pins_clear {pin_edge orientation} {
  upvar track_offset offset track_pitch pitch
  if {$orientation eq "R0"} {
    return [expr {($offset - $pin_edge) % $pitch == 0}]
  }
  return [expr {($pin_edge - $offset) % $pitch >= 42}]
}

set index 0
foreach entry $banks {
  set inst [lindex $entry 1]
  set pair [expr {$index / 2}]
  set x [expr {[$core xMin] + $pair * $pair_pitch}]
  if {$index % 2 == 0} {
    set orientation MY
    set step $site_width
    set pin_edge [expr {$x + $bank_width}]
  } else {
    set orientation R0
    set x [expr {$x + $bank_slot + $channel}]
    set step [expr {-$site_width}]
    set pin_edge $x
  }
  set steps 0
  while {![pins_clear $pin_edge $orientation]} {
    incr x $step
    incr pin_edge $step
    if {[incr steps] > $track_pitch} {
      utl::error FLW 903 "no site puts the pins of [$inst getName] clear of the M5 tracks"
    }
  }
  $inst setOrient $orientation
  $inst setLocation $x $bank_y
  $inst setPlacementStatus FIRM
  incr index
}

utl::info FLW 902 "banks placed: channel [expr {double($channel + $bank_slot - $bank_width) / $dbu}] um, row at [expr {double($bank_y) / $dbu}] um"
