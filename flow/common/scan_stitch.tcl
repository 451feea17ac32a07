set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# PORT NETS
# A port buffer may stand between a scan port and the logic: the chain then
# starts at the buffer's output and ends at its input.
proc inner_net {port_name direction} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    if {$direction eq "input" && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
    if {$direction eq "output" && [$iterm isOutputSignal]} {
      return [list [[$iterm getInst] findITerm A]]
    }
  }
  if {$direction eq "input"} {
    return $net
  }
  return [list [$block findBTerm $port_name]]
}

# FLOPS BY PLACE
# Flops are split into equal groups from north to south, one a chain. Each
# chain runs east along the upper half of its group and back west along the
# lower half, so it starts and ends near its pins on the west edge. Spare scan
# flops keep their inputs on their cluster's ties and stay off the chains.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [$inst getName]]
  }
}
set flops [lsort -integer -decreasing -index 2 [lsort -index 3 $flops]]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set group [lrange $flops $first $last]
  set middle [expr {[llength $group] / 2}]
  set east [lsort -integer -increasing -index 1 [lrange $group 0 [expr {$middle - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $group $middle end]]
  set order [lmap entry [concat $east $west] { lindex $entry 0 }]

  # A chain must not end on a synchronizer's first stage, whose output
  # would then reach the next partition unsynchronized.
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  # STITCH
  set source [inner_net "scan_in\[$chain\]" input]
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
    }
    set source [$output getNet]
  }

  # The port was tied low in the netlist: move it from the tie cell to the chain.
  foreach sink [inner_net "scan_out\[$chain\]" output] {
    set old [$sink getNet]
    $sink disconnect
    $sink connect $source
    if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old
    }
  }
  utl::info FLW 930 "chain $chain: [llength $order] flops"
}
