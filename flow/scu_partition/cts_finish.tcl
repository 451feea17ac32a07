set block [ord::get_db_block]

# UNGATED LEAVES
# Each bank joins the register tree on the branch of the leaf whose driver
# stands nearest, among the leaves that no clock gate feeds.
proc ungated_clock_buffer {inst} {
  while {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getBTerms]]} {
      return 1
    }
    set inst ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers && $driver ne "" && [ungated_clock_buffer $driver]} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y]
  }
}

# SCAN CHAINS BY CLOCK LEAF
# Chains stitched by place hop from one clock leaf to another at almost every
# flop, and each hop to a leaf that is clocked later needs hold buffers. Now
# that the tree stands, they are stitched again leaf by leaf, so that most
# links join two flops of one leaf.
source $::env(PROJECT_ROOT)/flow/scu_partition/scan_restitch.tcl

# SCAN ENABLE
# Built behind the tree, so that it reaches the copies of the clock gates.
source $::env(PROJECT_ROOT)/flow/common/scan_enable_tree.tcl
detailed_placement

# CONSTRAINTS AGAIN
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SCU_SDC_FILE)
estimate_parasitics -placement

# BANK CLOCKS
# Hung on a leaf's parent, a bank's clock came about 40 ps after the
# registers that write it, whose paths then needed that much more than the
# banks' 50 ps of hold. Each bank's clock gate hangs instead on the deepest
# net of its branch that the clock reaches SCU_BANK_CLOCK_LEAD before the
# registers' mean arrival, and stands beside the clock pin that it drives.
proc clock_net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return 0.0
}

proc clock_net_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return ""
}

# The RTL's gate is the smallest, whose edges at a bank's clock pin took
# 232 ps at SS, beyond the register file's tables. Resizing skips clock
# gates, so each bank gate takes SCU_BANK_CLOCK_GATE here.
set target [expr {[mean_clock_arrival clk slow] - $::env(SCU_BANK_CLOCK_LEAD)}]
set gate_master [[ord::get_db] findMaster $::env(SCU_BANK_CLOCK_GATE)]
foreach gate $::scu_bank_clock_gates {
  set box ""
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set box [$load getBBox]
    }
  }
  if {$box eq ""} {
    utl::error FLW 953 "[$gate getName] drives no bank"
  }
  $gate swapMaster $gate_master
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [clock_net_parent $best]
  while {[clock_net_arrival $parent] > $target} {
    set above [clock_net_parent $parent]
    if {$above eq ""} {
      break
    }
    set parent $above
  }
  [$gate findITerm CLK] connect $parent
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  utl::info FLW 951 "[$gate getName] clocked from [$parent getName], [format %.1f [clock_net_arrival $parent]] ps for a target of [format %.1f $target] ps"
}
global_connect
detailed_placement
estimate_parasitics -placement

# REPAIR
# Hold at the bank inputs, the stream inputs and the chains takes some 4,300
# buffers, near the default share of a fifth of the cells, so the share is raised.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUMMARY
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
