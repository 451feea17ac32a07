set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# PORT ENDS
proc chain_source {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc chain_sink {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set iterms [[$bterm getNet] getITerms]
  set iterm [lindex $iterms 0]
  if {[llength $iterms] != 1 || ![$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    utl::error FLW 932 "$port_name has no buffer that drives it alone"
  }
  return [$iterm getInst]
}

# LEAVES
# Flops are grouped by the net on their clock pin, and each group stands at
# the mean place of its flops. Spare scan flops stay off the chains.
set leaf_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict lappend leaf_flops [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y [$inst getName]]
  }
}
set groups {}
set count 0
dict for {net flops} $leaf_flops {
  set x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / double([llength $flops])}]
  set y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 2 }]] / double([llength $flops])}]
  lappend groups [list $net $x $y [lsort -index 3 $flops]]
  incr count [llength $flops]
}

# ORDER
# Leaves are split into equal bands of flops from north to south, one a
# chain. Each chain runs east through the upper half of its band and back
# west through the lower half, so it starts and ends near its pins on the
# west edge. Within a leaf the flops follow the direction of travel.
set groups [lsort -real -decreasing -index 2 [lsort -index 0 $groups]]
set bands [lrepeat $chains {}]
set before 0
foreach group $groups {
  set size [llength [lindex $group 3]]
  set chain [expr {min($chains - 1, ($before + $size / 2) * $chains / $count)}]
  lset bands $chain [concat [lindex $bands $chain] [list $group]]
  incr before $size
}

# STITCH
set old_sources {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lindex $bands $chain]
  set middle [expr {[llength $band] / 2}]
  set east [lsort -real -increasing -index 1 [lrange $band 0 [expr {$middle - 1}]]]
  set west [lsort -real -decreasing -index 1 [lrange $band $middle end]]
  set order {}
  foreach group $east {
    lappend order {*}[lmap flop [lsort -integer -increasing -index 1 [lindex $group 3]] { lindex $flop 0 }]
  }
  foreach group $west {
    lappend order {*}[lmap flop [lsort -integer -decreasing -index 1 [lindex $group 3]] { lindex $flop 0 }]
  }

  # A chain must not end on a synchronizer's first stage, whose output
  # would then reach the next partition unsynchronized.
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set source [chain_source "scan_in\[$chain\]"]
  foreach inst $order {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      lappend old_sources [[$input getNet] getName]
    }
    $input disconnect
    $input connect $source
    set source [[$inst findITerm QN] getNet]
  }
  set port_input [[chain_sink "scan_out\[$chain\]"] findITerm A]
  lappend old_sources [[$port_input getNet] getName]
  $port_input disconnect
  $port_input connect $source
  utl::info FLW 931 "chain $chain: [llength $order] flops on [llength $band] clock leaves"
}

# LEFTOVER BUFFERS
# Placement repair may have buffered the old links. A buffer that now drives
# nothing is removed, and so is any buffer that fed only such a buffer.
set removed 0
set nets [lsort -unique $old_sources]
while {[llength $nets]} {
  set next {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend next [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set nets [lsort -unique $next]
}
utl::info FLW 933 "chains stitched by clock leaf, $removed buffers of the old links removed"
