set block [ord::get_db_block]

# CLOCK WIRES
# The tree is estimated on the layers that it is routed on (M4 across, M5 up).
set_wire_rc -clock -layers [list $::env(MIN_CLK_ROUTING_LAYER) $::env(SCU_CLOCK_TOP_LAYER)]

# BANK CLOCK GATES
# Each bank port has a clock gate of its own. The builder would treat the
# gates as sinks at a leaf level and clock the banks a gate delay after the
# registers around them, so the gates are taken off the clock here and hung
# on the register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set ::scu_bank_clock_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend ::scu_bank_clock_gates $inst
      break
    }
  }
}
foreach gate $::scu_bank_clock_gates {
  [$gate findITerm CLK] disconnect
}
utl::info FLW 950 "[llength $::scu_bank_clock_gates] bank clock gates taken off the clock"

# CLOCK GATES
source $::env(PROJECT_ROOT)/flow/common/clock_gate_copies.tcl

# PORT BUFFERS
# Stitching put some scan outputs straight on the last flop of their chain,
# whose output also feeds logic. Each such port gets a buffer that drives it
# alone, and a net of its own named after it, like the ports buffered in
# placement.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  # A repair buffer that also drives logic is no port buffer: restitching
  # would move its input to the new chain end and take that logic along.
  set net [$bterm getNet]
  set buffered 0
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] \
      && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set buffered 1
  }
  if {$buffered} {
    continue
  }
  # Brackets in a cell name would read as a bus index in the parasitics.
  set name [$bterm getName]
  set plain [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master "${plain}_buffer"]
  [$buffer findITerm A] connect $net
  $bterm disconnect
  $net rename "${plain}_driver"
  set port_net [odb::dbNet_create $block $name]
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 952 "$name gets a port buffer"
}
global_connect
detailed_placement
