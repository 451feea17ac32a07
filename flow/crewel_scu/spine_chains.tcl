set block [ord::get_db_block]

# OR CHAINS ALONG THE SPINE
# Synthesis ORs the read-out buses of a row's four partitions in one gate a
# bit, so four wires a bit ran the length of the spine to it, more than its
# horizontal tracks hold. Each such gate becomes a chain of two-input gates
# from west to east, which the placer strings along the partitions' pins, so
# that one wire a bit passes each column.
set or_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_L]
set chains 0
foreach inst [$block getInsts] {
  if {![string match OR4x* [[$inst getMaster] getName]]} continue
  set inputs {}
  foreach pin {A B C D} {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend inputs [list $net [lindex [[$iterm getInst] getLocation] 0]]
      }
    }
  }
  if {[llength $inputs] != 4} continue
  set inputs [lsort -integer -index 1 $inputs]

  set name [$inst getName]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  set source [lindex $inputs 0 0]
  foreach link {1 2 3} {
    set gate [odb::dbInst_create $block $or_master "${name}_chain$link"]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect [lindex $inputs $link 0]
    if {$link == 3} {
      set source $output
    } else {
      set source [odb::dbNet_create $block "${name}_chain${link}_out"]
    }
    [$gate findITerm Y] connect $source
  }
  incr chains
}
global_connect
utl::info FLW 945 "$chains four-way ORs of partition outputs made chains along the spine"

# REGIONS
source $::env(FLOW_DIR)/regions.tcl

# HALF REGISTERS
# Each bit's half registers stand where the two spine stages take the same
# time: SCU_HALF_REGISTER_X um
# from the west plus half the bit's offset in its partition, so that the
# bits at the partitions' west ends no longer travel furthest. The placer
# drew them towards the skid buffer, up to 565 um from a western pin. Both
# rows' registers of a bit stand at the same x, the upper row's in a band of
# rows above the spine's middle and the lower row's below it, and are fixed
# there before global placement.
proc free_spot {row x_wanted width occupied_name} {
  upvar $occupied_name occupied
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + round(double($x_wanted - $origin) / $site) * $site}]
  while {1} {
    set clear 1
    foreach span [dict get $occupied $row] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set clear 0
        set x [expr {$origin + int(ceil(double($high - $origin) / $site)) * $site}]
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
}

set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set band_rows $::env(SCU_HALF_REGISTER_ROWS)
set band_gap [expr {round($::env(SCU_HALF_REGISTER_GAP) * $dbu)}]
set upper_rows {}
set lower_rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $spine_middle + $band_gap} {
    lappend upper_rows [list $row $y]
  } elseif {$y + [[$row getSite] getHeight] <= $spine_middle - $band_gap && $y >= $spine_bottom} {
    lappend lower_rows [list $row $y]
  }
}
set upper_rows [lmap entry [lrange [lsort -integer -index 1 $upper_rows] 0 [expr {$band_rows - 1}]] { lindex $entry 0 }]
set lower_rows [lmap entry [lrange [lsort -integer -decreasing -index 1 $lower_rows] 0 [expr {$band_rows - 1}]] { lindex $entry 0 }]

# Cells already fixed in those rows (taps and spares) are kept clear of.
set occupied [dict create]
set band [concat $upper_rows $lower_rows]
foreach row $band {
  dict set occupied $row {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row $band {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend occupied $row [list [$box xMin] [$box xMax]]
    }
  }
}

set half_x [expr {round($::env(SCU_HALF_REGISTER_X) * $dbu)}]
set partition_west [dict create west [[[$block findInst u_part0] getBBox] xMin] east [[[$block findInst u_part4] getBBox] xMin]]
set placed 0
foreach inst [$block getInsts] {
  if {![regexp {^u_merge\.(west|east)_(lanes|alive)\\?\[(\d+)\\?\]} [$inst getName] -> half field bit]} continue
  set partition [expr {$half eq "west" ? "u_part0" : "u_part4"}]
  set pin [[$block findInst $partition] findITerm "rd_$field\[$bit\]"]
  set pin_box [$pin getBBox]
  set offset [expr {[$pin_box xMin] - [dict get $partition_west $half]}]
  set rows [expr {$half eq "west" ? $upper_rows : $lower_rows}]
  set index [expr {($field eq "alive" ? 512 : 0) + $bit}]
  set row [lindex $rows [expr {$index % $band_rows}]]
  set width [[$inst getMaster] getWidth]
  set x [free_spot $row [expr {$half_x + $offset / 2}] $width occupied]
  dict lappend occupied $row [list $x [expr {$x + $width}]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  incr placed
}
utl::info FLW 947 "half registers: $placed placed in $band_rows rows either side of the spine's middle"
