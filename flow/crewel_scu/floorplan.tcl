set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set band $::env(SCU_EDGE_BAND)
set channel $::env(SCU_CHANNEL)
set halo $::env(SCU_MONITOR_HALO)

# PARTITION OUTLINE
set partition_master [[$block findInst u_part0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set spine_bottom [expr {$band + $partition_height}]
set spine_top [expr {$die_height - $band - $partition_height}]
set columns_width [expr {4 * $partition_width + 3 * $channel}]
if {$west + $columns_width > [$core xMax] / double($dbu) || $spine_top - $spine_bottom < 2 * $halo + 14} {
  utl::error FLW 960 "die of $die_width x $die_height um too small for partitions of $partition_width x $partition_height um"
}

# PARTITIONS
# Upper row R0 with its stream pins north, lower row mirrored about x so that
# both rows face the spine with the same pin offsets.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west + $column * ($partition_width + $channel)}]
  place_macro -macro_name u_part$column -location [list $x $spine_top] -orientation R0
  place_macro -macro_name u_part[expr {$column + 4}] -location [list $x $band] -orientation MX
}

# PIN STRIPS
# The read-out, descriptor and clock pins of a partition face the spine, 530
# and more along its edge, and the wires into them need room there. The
# strips are soft, so that the taps in their rows stay and global placement
# alone keeps out of them.
set strip [expr {round($::env(SCU_PIN_STRIP) * $dbu)}]
for {set partition 0} {$partition < 8} {incr partition} {
  set box [[$block findInst u_part$partition] getBBox]
  if {$partition < 4} {
    set blockage [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]]
  }
  $blockage setSoft
}

# MONITOR
# The thermal map fixes its centre a third of the way in from the west edge.
set monitor [$block findInst u_tvmon]
set monitor_width [expr {[[$monitor getMaster] getWidth] / double($dbu)}]
set monitor_x [expr {$die_width / 3 - $monitor_width / 2}]
set monitor_y [expr {$spine_bottom + $halo + $::env(SCU_MONITOR_SOUTH_GAP)}]
place_macro -macro_name u_tvmon -location [list $monitor_x $monitor_y] -orientation R0

# The keep-out holds cells only, and wires may pass over it. It is a placement
# blockage, and an instance halo keeps rows and taps out of it too. Note that a
# halo holds the widths of its four sides, not a rectangle.
set box [$monitor getBBox]
set margin [expr {round($halo * $dbu)}]
odb::dbBox_create $monitor $margin $margin $margin $margin
odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
  [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]

# PINS
# Stream ports sit straight across the edge band from the partition pin that they feed.
set west_ports {}
set east_ports {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^strm([0-7])_(\w+)(\[\d+\])?$} $port -> stream field bit]} {
    set partition [$block findInst u_part$stream]
    set pin_name [expr {$field eq "credit" ? "in_credit" : "in_$field$bit"}]
    set pin_box [[$partition findITerm $pin_name] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {$stream < 4 ? $die_height - 0.144 : 0.144}]
    place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size {0.024 0.288} -force_to_die_boundary
  } elseif {[string match out_* $port]} {
    lappend east_ports $port
  } else {
    lappend west_ports $port
  }
}

# Output and west ports are spread around the spine's centre line.
proc spread {ports x centre pitch} {
  set y [expr {$centre - ([llength $ports] - 1) * $pitch / 2}]
  foreach port [lsort -dictionary $ports] {
    place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size {0.288 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}
set centre [expr {($spine_bottom + $spine_top) / 2}]
spread $east_ports [expr {$die_width - 0.144}] $centre 0.096
spread $west_ports 0.144 $centre 0.192
