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
# previous registers, are held to a stretch of the spine; other cells may share it.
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

proc guide {name patterns x_low x_high} {
  upvar block block spine_bottom spine_bottom spine_top spine_top dbu dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] $spine_bottom [expr {round($x_high * $dbu)}] $spine_top
  set group [odb::dbGroup_create $region $name]
  set members [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members $inst 1
        foreach cell [fan_in $inst 12] {
          dict set members $cell 1
        }
        break
      }
    }
  }
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  utl::info FLW 940 "$name: [dict size $members] cells between x = $x_low and $x_high um"
}

# OUTPUT STAGE
# The skid buffer and the output register sit at the east end, next to the out_ ports.
set east [expr {[$core xMax] / double($dbu)}]
guide output_stage {u_merge.g_skid* u_merge.out_* u_merge.skid_*} [expr {$east - $::env(SCU_OUTPUT_STAGE_LENGTH)}] $east

# RING NODE AND MONITOR INTERFACE
# Both sit at the west end, next to the ring ports.
set west [expr {[$core xMin] / double($dbu)}]
guide ring_node {u_ring_node.* u_mon_if.*} $west [expr {$west + $::env(SCU_RING_NODE_LENGTH)}]
