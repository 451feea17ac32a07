set block [ord::get_db_block]

# BANK CLOCK PINS
# Each bank joins the register tree at the leaf whose driver stands nearest,
# among the leaves that no clock gate feeds.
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

# The pins of a bank load a leaf buffer heavily, so each bank gets a buffer
# of its own beside its clock pins. It hangs on the net above the leaf, so
# the bank is clocked about when the registers are.
set banks {}
foreach iterm $::scu_bank_clock_pins {
  dict lappend banks [[$iterm getInst] getName] $iterm
}
set master [[ord::get_db] findMaster $::env(SCU_BANK_CLOCK_BUFFER)]
dict for {bank pins} $banks {
  set box [[lindex $pins 0] getBBox]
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
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set name "[string map {. _} $bank]_clock"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 951 "$bank clocked by $name from [$parent getName]"
}
global_connect

# SCAN ENABLE
# Built behind the tree, so that it reaches the copies of the clock gates.
source $::env(PROJECT_ROOT)/flow/common/scan_enable_tree.tcl
detailed_placement

# CONSTRAINTS AGAIN
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SCU_SDC_FILE)
estimate_parasitics -placement

# REPAIR
# The stream inputs reach 4,300 FIFO registers with no minimum input delay,
# so hold repair needs more buffers than its default share of the cells.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUMMARY
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
