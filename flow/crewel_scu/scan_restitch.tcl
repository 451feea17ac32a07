set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# CHAIN ENDS
# Core segment k starts at u_part7's scan output k and ends at the buffer of
# the port scan_out[k]; the ring chain runs between the ring's scan ports.
proc port_buffer_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc port_buffer_input {port_name} {
  set iterms [[[[ord::get_db_block] findBTerm $port_name] getNet] getITerms]
  set iterm [lindex $iterms 0]
  if {[llength $iterms] != 1 || ![$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    utl::error FLW 972 "$port_name has no buffer that drives it alone"
  }
  return [[$iterm getInst] findITerm A]
}

# Clock port that a net of a tree comes from, back through buffers,
# inverters and clock gates. The flow runs this script inside a proc, so the
# table of nets already traced is global.
set ::scan_clock_roots {}
proc clock_root {net} {
  upvar #0 scan_clock_roots clock_roots
  set trail {}
  while {![dict exists $clock_roots [$net getName]]} {
    lappend trail [$net getName]
    if {[llength [$net getBTerms]]} {
      dict set clock_roots [$net getName] [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 973 "clock net [$net getName] has no driver"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  set root [dict get $clock_roots [$net getName]]
  foreach name $trail {
    dict set clock_roots $name $root
  }
  return $root
}

# LEAVES
# Flops are grouped by the net on their clock pin, and each group stands at
# the mean place of its flops.
proc leaf_groups {flops} {
  set leaves {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y [$inst getName]]
  }
  set groups {}
  dict for {net members} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 1 }]] / double([llength $members])}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 2 }]] / double([llength $members])}]
    lappend groups [list $net $x $y [lsort -index 3 $members]]
  }
  return [lsort -real -decreasing -index 2 [lsort -index 0 $groups]]
}

# Leaves in the order that a chain visits them: east through the upper half
# of the band and back west through the lower half. Within a leaf the flops
# follow the direction of travel. A chain must not end on a synchronizer's
# first stage, whose output would then reach the next segment unsynchronized.
proc serpentine {band} {
  set middle [expr {[llength $band] / 2}]
  set order {}
  foreach group [lsort -real -increasing -index 1 [lrange $band 0 [expr {$middle - 1}]]] {
    lappend order {*}[lmap flop [lsort -integer -increasing -index 1 [lindex $group 3]] { lindex $flop 0 }]
  }
  foreach group [lsort -real -decreasing -index 1 [lrange $band $middle end]] {
    lappend order {*}[lmap flop [lsort -integer -decreasing -index 1 [lindex $group 3]] { lindex $flop 0 }]
  }
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  return $order
}

set old_sources {}
proc restitch {order source sink} {
  upvar old_sources old_sources
  foreach inst $order {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      lappend old_sources [[$input getNet] getName]
    }
    $input disconnect
    $input connect $source
    set source [[$inst findITerm QN] getNet]
  }
  lappend old_sources [[$sink getNet] getName]
  $sink disconnect
  $sink connect $source
}

# FLOPS BY DOMAIN
# Spare scan flops stay off the chains.
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  switch [clock_root [[$inst findITerm CLK] getNet]] {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { utl::error FLW 976 "[$inst getName] is clocked from neither clock port" }
  }
}

# CORE SEGMENTS
# All core flops of the top are split into equal bands of leaves from north
# to south, one a segment.
set groups [leaf_groups $core_flops]
set bands [lrepeat $chains {}]
set before 0
foreach group $groups {
  set size [llength [lindex $group 3]]
  set chain [expr {min($chains - 1, ($before + $size / 2) * $chains / [llength $core_flops])}]
  lset bands $chain [concat [lindex $bands $chain] [list $group]]
  incr before $size
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [serpentine [lindex $bands $chain]]
  restitch $order [[[$block findInst u_part7] findITerm "scan_out\[$chain\]"] getNet] \
    [port_buffer_input "scan_out\[$chain\]"]
  utl::info FLW 974 "segment $chain: [llength $order] flops on [llength [lindex $bands $chain]] clock leaves"
}

# RING CHAIN
set ring_groups [leaf_groups $ring_flops]
set order [serpentine $ring_groups]
restitch $order [port_buffer_net ring_scan_in] [port_buffer_input ring_scan_out]
utl::info FLW 974 "ring chain: [llength $order] flops on [llength $ring_groups] clock leaves"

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
utl::info FLW 975 "top chains stitched by clock leaf, $removed buffers of the old links removed"
