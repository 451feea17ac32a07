set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# PORT NETS
# A port buffer may stand between a scan port and the logic: a chain then
# starts at the buffer's output, and ends at its input.
proc port_net {block port_name} {
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc port_sink {block port_name} {
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return [$block findBTerm $port_name]
}

# Chains the flops of order from source on, and returns the net of the last output.
# A chain must not end on a synchronizer's first stage, whose output would then
# reach the next segment unsynchronized.
proc stitch {block name order source} {
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${name}_[$inst getName]"]
    }
    set source [$output getNet]
  }
  utl::info FLW 950 "$name: [llength $order] flops"
  return $source
}

# Chains run east along the upper half of their group and back west along the
# lower half, so they start and end near the west edge.
proc serpentine {group} {
  set middle [expr {[llength $group] / 2}]
  set east [lsort -integer -increasing -index 1 [lrange $group 0 [expr {$middle - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $group $middle end]]
  return [lmap entry [concat $east $west] { lindex $entry 0 }]
}

# FLOPS BY DOMAIN
# Spare scan flops stay off the chains.
set ring_clock [[$block findBTerm ring_clk] getNet]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y [$inst getName]]
  if {[[$inst findITerm CLK] getNet] eq $ring_clock} {
    lappend ring_flops $entry
  } else {
    lappend core_flops $entry
  }
}

# CORE CHAINS
# Top segment k follows chain k of u_part7 and ends at scan_out[k], so that
# every partition's scan inputs keep the nets that the RTL gives them and only
# the scan outputs change.
set core_flops [lsort -integer -decreasing -index 2 [lsort -index 3 $core_flops]]
set count [llength $core_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set group [lrange $core_flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set source [[[$block findInst u_part7] findITerm "scan_out\[$chain\]"] getNet]
  if {$source eq "NULL"} {
    utl::error FLW 951 "u_part7 scan_out\[$chain\] is not connected"
  }
  set sink [port_sink $block "scan_out\[$chain\]"]
  $sink disconnect
  set last [stitch $block scan_chain$chain [serpentine $group] $source]
  $sink connect $last
}

# RING CHAIN
# The port was tied low in the netlist: the chain's end takes it over from the tie cell.
set last [stitch $block ring_scan_chain [serpentine [lsort -index 3 $ring_flops]] [port_net $block ring_scan_in]]
set sink [port_sink $block ring_scan_out]
set old [$sink getNet]
$sink disconnect
$sink connect $last
if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
  foreach iterm [$old getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $old
}
