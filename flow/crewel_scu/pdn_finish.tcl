# PARTITION STRAP ENDS
# pdngen runs a partition's M7 straps to its edges and on to the M8 straps
# that straddle them. There they would block the M7 wires into the stream
# pins along the partition's outer edge and into the pins on the spine. The
# straps are cut back to 0.2 um beyond the partition's outermost M6 supply
# pins, and their M7 to M8 vias beyond the cut are removed. Vias of the top's
# M5 to M8 stacks stand on a V6 of their own and are kept.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.2 * $dbu)}]

proc via_bottom_layer {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

# The supply pins' extent across the rows, in the master's own coordinates.
set master [[ord::get_db] findMaster scu_partition]
set pins_bottom [$master getHeight]
set pins_top 0
foreach pin {VDD VSS} {
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      set pins_bottom [expr {min($pins_bottom, [$shape yMin])}]
      set pins_top [expr {max($pins_top, [$shape yMax])}]
    }
  }
}

set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {
      set pins_low [expr {[$box yMin] + $pins_bottom}]
      set pins_high [expr {[$box yMin] + $pins_top}]
    }
    MX {
      set pins_low [expr {[$box yMax] - $pins_top}]
      set pins_high [expr {[$box yMax] - $pins_bottom}]
    }
    default {
      utl::error FLW 971 "[$inst getName] is placed [$inst getOrient], not R0 or MX"
    }
  }
  lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins_low $pins_high]
}

set cut_straps 0
set removed_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set stacked {}
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [via_bottom_layer $shape] eq "M6"} {
        dict set stacked "[$shape xCenter],[$shape yCenter]" 1
      }
    }
    foreach shape [$swire getWires] {
      foreach partition $partitions {
        lassign $partition x_low y_low x_high y_high pins_low pins_high
        if {[$shape xMin] < $x_low || [$shape xMax] > $x_high} {
          continue
        }
        if {[$shape yMax] <= $y_low || [$shape yMin] >= $y_high} {
          continue
        }
        set keep_low [expr {$pins_low - $margin}]
        set keep_high [expr {$pins_high + $margin}]
        if {[$shape isVia]} {
          if {[via_bottom_layer $shape] eq "M7" && ![dict exists $stacked "[$shape xCenter],[$shape yCenter]"]
              && ([$shape yMin] < $keep_low || [$shape yMax] > $keep_high)} {
            odb::dbSBox_destroy $shape
            incr removed_vias
          }
        } elseif {[[$shape getTechLayer] getName] eq "M7"
                  && ([$shape yMin] < $keep_low || [$shape yMax] > $keep_high)} {
          set layer [$shape getTechLayer]
          set x_min [$shape xMin]
          set x_max [$shape xMax]
          set y_min [expr {max([$shape yMin], $keep_low)}]
          set y_max [expr {min([$shape yMax], $keep_high)}]
          odb::dbSBox_destroy $shape
          odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max STRIPE
          incr cut_straps
        }
        break
      }
    }
  }
}
utl::info FLW 970 "partition grid: $cut_straps M7 straps cut back, $removed_vias M7 to M8 vias removed"

# SPARE CELLS
# Made once the grid stands, before any cell is placed.
source $::env(FLOW_DIR)/../common/spares.tcl
