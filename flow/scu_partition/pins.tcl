# PIN ORDER
# Lane i keeps its 32 bits and its alive bit together. The stream and the
# read-out run in lane order from west to east with their control pins in the
# middle, so both rows of the top see the same x offset for every bit.
proc lane_pins {bus alive first last} {
  set names {}
  for {set lane $first} {$lane <= $last} {incr lane} {
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend names "${bus}\[[expr {32 * $lane + $bit}]\]"
    }
    lappend names "${alive}\[$lane\]"
  }
  return $names
}

proc bus_pins {bus width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "${bus}\[$bit\]"
  }
  return $names
}

set north [concat [lane_pins in_lanes in_alive 0 7] \
  in_valid in_end [bus_pins in_tag 12] in_credit \
  [lane_pins in_lanes in_alive 8 15]]

set south [concat [lane_pins rd_lanes rd_alive 0 7] \
  rd_last desc_valid [bus_pins desc_tag 12] [bus_pins desc_count 6] \
  bound_valid [bus_pins bound_tag 12] desc_credit rd_grant throttle \
  rst_n clk \
  [lane_pins rd_lanes rd_alive 8 15]]

set west {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
  if {$chain == 3} {
    lappend west scan_en
  }
}

# PLACEMENT
# Pins stand on tracks of their layer at an even pitch along the edge, a
# quarter of a pitch in from each corner.
proc place_edge {names edge layer_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$layer getWidth]
  set length [expr {4 * $width}]
  set grid [lindex [$block findTrackGrid $layer] 0]
  if {$edge in {north south}} {
    set span [$die dx]
    set start [$die xMin]
    set offset [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set span [$die dy]
    set start [$die yMin]
    set offset [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  set count [llength $names]
  set pitch [expr {double($span) / $count}]
  set index 0
  foreach name $names {
    set ideal [expr {$start + ($index + 0.5) * $pitch}]
    set track [expr {$offset + round(($ideal - $offset) / $step) * $step}]
    set position [expr {double($track) / $dbu}]
    switch $edge {
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
    }
    if {$edge in {north south}} {
      set size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
    } else {
      set size [list [expr {double($length) / $dbu}] [expr {double($width) / $dbu}]]
    }
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 911 "port $name not found"
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

place_edge $north north M5
place_edge $south south M5
place_edge $west west M4

set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::warn FLW 912 "port [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 913 "$unplaced ports have no place"
}
