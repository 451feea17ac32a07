# SPARE CELLS
# Clusters of spare cells for changes of function in metal alone, made once
# the outline, macros, taps and grid stand and before any cell is placed, so
# that global placement works around them. Each cluster holds the mix of
# SCU_SPARE_MIX (master and count, in turn), laid out in whole rows around
# its centre in SCU_SPARE_CLUSTERS (x,y in um). Every input of a spare is
# tied to the cluster's own tie cells, TIEHI for the NAND and AND-OR gates
# and TIELO for the rest, the flops' clocks and data too; every output stays
# open. Spares are fixed (FIRM, FIXED in DEF) and marked do-not-touch, as are their tie nets, so
# that no repair, resizing or buffering step moves, sizes or removes them.
# The flops are SDFH scan flops with SE and SI tied low as well. The
# stitching after placement passes over every spare_ instance, so no spare
# joins a chain until a revision splices one in.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set ::spare_site_width [[[lindex $rows 0] getSite] getWidth]

# MIX
set mix {}
foreach {master_name count} $::env(SCU_SPARE_MIX) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 980 "spare master $master_name not found"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend mix $master
  }
}
set tie_high [$db findMaster $::env(SCU_SPARE_TIE_HIGH)]
set tie_low [$db findMaster $::env(SCU_SPARE_TIE_LOW)]
if {$tie_high eq "NULL" || $tie_low eq "NULL"} {
  utl::error FLW 981 "spare tie cells not found"
}

# Inputs tied high: those of gates whose inputs idle high in use (NAND, AOI, AO).
proc tied_high {master_name} {
  return [regexp {^(NAND|AOI|AO[0-9])} $master_name]
}

# OCCUPIED SITES
# Hooks run inside a procedure, so what the procedures below share is global.
# Every instance placed so far (macros, partitions, taps) and every hard
# placement blockage, and soft ones too, since they keep global placement out
# of strips that the wires need.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach halo [list [$inst getHalo]] {
      if {$halo ne "NULL"} {
        lappend taken [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep-outs that no cluster centre may fall on: macros with their halos, and
# blockages. The search below would otherwise push such a cluster to any
# free rows within reach and leave a gap where its centre was given.
set keep_outs {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keep_outs [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keep_outs [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_free {x0 y0 x1 y1} {
  foreach box $::spare_local {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# A run of free sites of the given width in a row, as near to x as the row
# allows; returns the x of its west end, or "" if the row has none within reach.
proc free_run {row x width reach} {
  set box [$row getBBox]
  set step $::spare_site_width
  set origin [$box xMin]
  set x [expr {$origin + (($x - $origin) / $step) * $step}]
  for {set offset 0} {$offset <= $reach} {incr offset $step} {
    foreach candidate [list [expr {$x + $offset}] [expr {$x - $offset}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
      if {[is_free $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax]]} {
        return $candidate
      }
    }
  }
  return ""
}

# CLUSTERS
# The mix is cut into three runs of about equal width, one a row, in three
# adjacent rows nearest the centre.
set width_total 0
foreach master $mix {
  incr width_total [$master getWidth]
}
incr width_total [expr {[$tie_high getWidth] + [$tie_low getWidth]}]
set run_width [expr {$width_total / 3}]

set cluster 0
set made 0
set spares {}
set tie_nets {}
foreach centre $::env(SCU_SPARE_CLUSTERS) {
  lassign [split $centre ,] cx cy
  set cx [expr {round($cx * $dbu)}]
  set cy [expr {round($cy * $dbu)}]
  set prefix [format "spare_c%02d" $cluster]
  foreach keep_out $keep_outs {
    lassign $keep_out owner bx0 by0 bx1 by1
    if {$cx >= $bx0 && $cx <= $bx1 && $cy >= $by0 && $cy <= $by1} {
      utl::error FLW 984 "spare cluster $cluster centre $centre lies on $owner"
    }
  }

  # Only what lies near the centre can stand in the cluster's way.
  set reach [expr {40 * $dbu}]
  set ::spare_local {}
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $cx - $reach && $bx0 < $cx + $reach && $by1 > $cy - $reach && $by0 < $cy + $reach} {
      lappend ::spare_local $box
    }
  }

  # Cells of the cluster, ties first, in runs of about a third each.
  set cells [list [list $tie_low ${prefix}_tielo] [list $tie_high ${prefix}_tiehi]]
  set index 0
  foreach master $mix {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    lappend cells [list $master [format "%s_%02d_%s" $prefix $index $kind]]
    incr index
  }
  set runs {}
  set run {}
  set width 0
  foreach cell $cells {
    lappend run $cell
    incr width [[lindex $cell 0] getWidth]
    if {$width >= $run_width && [llength $runs] < 2} {
      lappend runs [list $width $run]
      set run {}
      set width 0
    }
  }
  if {[llength $run]} {
    lappend runs [list $width $run]
  }

  # Rows by distance from the centre; the first three adjacent rows that each
  # have room for their run within 20 um of the centre take the cluster.
  set row_list [lsort -integer -index 1 [lmap row $rows {
    set box [$row getBBox]
    list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}] [$box yMin]
  }]]
  set placed_runs ""
  foreach entry $row_list {
    set first_y [lindex $entry 2]
    set chosen {}
    foreach run $runs {
      set run_y [expr {$first_y + [llength $chosen] * [[[lindex $rows 0] getSite] getHeight]}]
      set found ""
      foreach row $rows {
        if {[[$row getBBox] yMin] == $run_y} {
          set found [free_run $row [expr {$cx - [lindex $run 0] / 2}] [lindex $run 0] [expr {20 * $dbu}]]
          if {$found ne ""} {
            lappend chosen [list $row $found $run]
            break
          }
        }
      }
      if {$found eq ""} break
    }
    if {[llength $chosen] == [llength $runs]} {
      set placed_runs $chosen
      break
    }
  }
  if {$placed_runs eq ""} {
    utl::error FLW 982 "no room for spare cluster $cluster near [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]"
  }

  # NETS OF THE TIES
  set low_net [odb::dbNet_create $block ${prefix}_tie_low]
  set high_net [odb::dbNet_create $block ${prefix}_tie_high]

  foreach chosen_run $placed_runs {
    lassign $chosen_run row x run
    set box [$row getBBox]
    foreach cell [lindex $run 1] {
      lassign $cell master name
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[tied_high [$master getName]]} {
            $iterm connect $high_net
          } else {
            $iterm connect $low_net
          }
        }
      }
      if {$master eq $tie_low} {
        [$inst findITerm L] connect $low_net
      } elseif {$master eq $tie_high} {
        [$inst findITerm H] connect $high_net
      }
      lappend taken [list $x [$box yMin] [expr {$x + [$master getWidth]}] [$box yMax]]
      lappend ::spare_local [lindex $taken end]
      incr x [$master getWidth]
      incr made
    }
  }
  lappend tie_nets $low_net $high_net
  incr cluster
}

# Supply pins of the new cells, and then the marks, which forbid any later
# connection to them.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
utl::info FLW 983 "$made spare cells in $cluster clusters"
