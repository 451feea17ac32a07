set block [ord::get_db_block]

# CLOCK GATE COPIES
# A gate that drives hundreds of registers sits a whole subtree above them,
# and its enable and test enable then have that much less time. Each gate is
# copied so that every copy drives one group of nearby registers, with the
# same clock and enables, and stands at the group's centre.
source [file join [file dirname [info script]] place_groups.tcl]

set limit $::env(SCU_CLOCK_GATE_FANOUT)
set gates {}
# A gate that is off the clock for now (a bank's) is left as it is.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] in {NULL ""}} {
    continue
  }
  lappend gates $inst
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list $iterm $x $y]
    }
  }
  set groups [place_groups $items $limit]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_copy$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block "${name}_gclk"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach item $group {
      set load [lindex $item 0]
      $load disconnect
      $load connect $net
    }
    $copy setLocation {*}[place_center $group]
    $copy setPlacementStatus PLACED
    incr copies
  }

  # The original keeps the first group and moves to its centre.
  $gate setLocation {*}[place_center [lindex $groups 0]]
}
global_connect
detailed_placement
utl::info FLW 955 "[llength $gates] clock gates, $copies copies of at most $limit registers each"
