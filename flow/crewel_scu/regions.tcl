set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SPINE
# The spine lies between the two rows of partitions.
set spine_bottom 0
set spine_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scu_partition"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}

# Cells of the named registers, and the logic in front of them back to the
# previous registers or to the given depth, are held to a stretch of the
# spine; other cells may share it. A cell joins the first guide that names it.
proc fan_in {inst depth} {
  set cells {}
  if {$depth == 0} {
    return $cells
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set master [[$driver getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      lappend cells [$driver getInst] {*}[fan_in [$driver getInst] [expr {$depth - 1}]]
    }
  }
  return $cells
}

# The placer keeps every other cell out of a region, so the buffers and
# inverters between a guided register and its ports join the region too:
# those in front of an output port, and the chain of buffers behind an input.
proc port_cells {block patterns} {
  set cells {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {[string match SDFH* $master]} continue
          lappend cells $inst
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [regexp {^(BUF|INV)} $master]} {
              lappend nets [$input getNet]
            }
          }
        } elseif {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
          lappend cells $inst
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $cells
}

proc guide {name patterns depth x_low x_high {ports {}}} {
  upvar block block spine_bottom spine_bottom spine_top spine_top dbu dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] $spine_bottom [expr {round($x_high * $dbu)}] $spine_top
  set group [odb::dbGroup_create $region $name]
  set members [dict create]
  foreach cell [port_cells $block $ports] {
    dict set members $cell 1
  }
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members $inst 1
        foreach cell [fan_in $inst $depth] {
          dict set members $cell 1
        }
        break
      }
    }
  }
  set count 0
  foreach inst [dict keys $members] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 940 "$name: $count cells between x = $x_low and $x_high um"
}

# OUTPUT REGISTER
# The output register stands against the east edge, next to the out_ ports,
# because the output delay leaves it half a period. Its select and the skid
# buffer are left to the placer: pulled into the strip, the skid entries'
# 3,800 outputs had to enter it, and held to the east end of the spine, the
# skid buffer pushed the partitions' OR chains and half registers out of the
# last column. Either needed several times the spine's horizontal tracks.
set east [expr {[$core xMax] / double($dbu)}]
guide output_register {u_merge.out_* u_merge.u_out_gate.*} 0 [expr {$east - $::env(SCU_OUTPUT_REGISTER_LENGTH)}] $east \
  {out_*}

# RING NODE AND MONITOR INTERFACE
# Both sit at the west end, next to the ring ports.
set west [expr {[$core xMin] / double($dbu)}]
guide ring_node {u_ring_node.* u_mon_if.*} 12 $west [expr {$west + $::env(SCU_RING_NODE_LENGTH)}] \
  {ring_in_* ring_out_*}
