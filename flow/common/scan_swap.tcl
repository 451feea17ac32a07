set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "no scan_en net"
}

# SWAP
# Every DFFHQN flop becomes the SDFH of its size and threshold. Both have QN
# only, so the chains invert from one register to the next. SI stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> size suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_${suffix}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no scan twin for $name"
  }

  # The masters differ in their pins, so the instance is made anew under its
  # own name, at its own place, with its nets.
  set instance_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  $inst rename "${instance_name}.replaced"
  set scan_inst [odb::dbInst_create $block $scan_master $instance_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  odb::dbInst_destroy $inst
  incr swapped
}

# Any other register would leave a hole in the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::error FLW 922 "[$inst getName] ([$master getName]) has no scan twin"
  }
}

utl::info FLW 923 "$swapped flops swapped to scan flops"
