set block [ord::get_db_block]
set db [ord::get_db]

# ROOT
# The tree hangs below the port's own buffer where there is one.
set root_net [[$block findBTerm scan_en] getNet]
set port_loads [$root_net getITerms]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[regexp {^BUF} [[$port_buffer getMaster] getName]]} {
    set root_net [[$port_buffer findITerm Y] getNet]
  }
}

# SINKS
# Placement repair left buffers and inverter pairs on the enable. They are
# taken out, and every pin behind them must see the port's own polarity.
proc scan_enable_walk {net inverted} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend ::scan_enable_old $inst
      scan_enable_walk [[$inst findITerm Y] getNet] $inverted
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend ::scan_enable_old $inst
      scan_enable_walk [[$inst findITerm Y] getNet] [expr {!$inverted}]
    } elseif {$inverted} {
      utl::error FLW 941 "[$inst getName] sees scan_en inverted"
    } elseif {[regexp {^ICG} $master]} {
      lappend ::scan_enable_gates $iterm
    } else {
      lappend ::scan_enable_sinks $iterm
    }
  }
}
set ::scan_enable_old {}
set ::scan_enable_sinks {}
set ::scan_enable_gates {}
scan_enable_walk $root_net 0

foreach iterm [concat $::scan_enable_sinks $::scan_enable_gates] {
  $iterm disconnect
  $iterm connect $root_net
}
foreach inst $::scan_enable_old {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

source [file join [file dirname [info script]] place_groups.tcl]

# A sink stands at its cell's centre; a hardened block's pin at the pin's
# shape, since the block's centre can lie 100 um and more from it.
proc scan_enable_center {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ONE LEVEL
# Each buffer stands at the centre of what it drives; detailed placement
# legalizes it. Returns the buffers' inputs as items of the next level.
proc scan_enable_level {items fanout cell prefix root_net} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 942 "no cell $cell for the scan enable tree"
  }
  set next {}
  set index 0
  foreach group [place_groups $items $fanout] {
    lassign [place_center $group] x y
    set x [expr {[$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
    # A cell and a net of one name can't both stand in a Verilog netlist.
    set name "${prefix}_$index"
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach item $group {
      set load [lindex $item 0]
      $load disconnect
      $load connect $net
    }
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $root_net
    lappend next [list [$inst findITerm A] $x $y]
    incr index
  }
  utl::info FLW 943 "scan enable $prefix: [llength $next] $cell over [llength $items] loads"
  return $next
}

# TREE
# One level a pair of fanout and cell, from the registers up. A clock gate is
# clocked ahead of its registers, so its enable joins one level higher and
# skips the leaf buffers.
set items [lmap iterm $::scan_enable_sinks { list $iterm {*}[scan_enable_center $iterm] }]
set gates [lmap iterm $::scan_enable_gates { list $iterm {*}[scan_enable_center $iterm] }]
set level 0
foreach {fanout cell} $::env(SCU_SCAN_ENABLE_TREE) {
  if {$level == 1} {
    set items [concat $items $gates]
  }
  if {[llength $items] <= $fanout && $level > 1} {
    break
  }
  set items [scan_enable_level $items $fanout $cell scan_en_tree_$level $root_net]
  incr level
}
global_connect

utl::info FLW 944 "scan enable tree: [llength $::scan_enable_sinks] register pins, [llength $::scan_enable_gates] gate pins, [llength $::scan_enable_old] old buffers removed, [llength $items] branches on the root"
