set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN CHAINS BY CLOCK LEAF
# The chains stitched by place hop between the skid entries' gated leaves,
# and release 1.2 took 3,744 hold buffers on those links alone. Now that the
# tree stands, the top's segments and the ring chain are stitched again leaf
# by leaf.
source $::env(FLOW_DIR)/scan_restitch.tcl

# SCAN ENABLE
# Built behind the tree, so that it reaches the copies of the clock gates.
source $::env(PROJECT_ROOT)/flow/common/scan_enable_tree.tcl

# SCAN ENABLE REPEATERS
# The tree's root buffers stand at the centres of their thirds of the die, up
# to 600 um from the port, and on the routed wire the port's net read 1.48 ns
# of slew at SS against 0.32 ns. No repair sees it, because the functional
# constraints hold scan_en at 0, and a repair of every net on the global
# routes added 15,000 buffers. Each root buffer therefore gets its own line
# of repeaters from the port, one every SCU_SCAN_ENABLE_REACH um.
set port_net [[$block findBTerm scan_en] getNet]
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set reach [expr {$::env(SCU_SCAN_ENABLE_REACH) * $dbu}]
set repeater_master [[ord::get_db] findMaster $::env(SCU_SCAN_ENABLE_REPEATER)]
set line 0
set repeaters 0
foreach load [$port_net getITerms] {
  lassign [[$load getInst] getLocation] load_x load_y
  set distance [expr {abs($load_x - $port_x) + abs($load_y - $port_y)}]
  set steps [expr {int(ceil($distance / double($reach)))}]
  set net $port_net
  for {set step 1} {$step < $steps} {incr step} {
    set name "scan_en_repeater_${line}_$step"
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    set fraction [expr {double($step) / $steps}]
    $repeater setLocation [expr {int($port_x + $fraction * ($load_x - $port_x))}] \
      [expr {int($port_y + $fraction * ($load_y - $port_y))}]
    $repeater setPlacementStatus PLACED
    set net $output
    incr repeaters
  }
  if {$net ne $port_net} {
    $load disconnect
    $load connect $net
  }
  incr line
}
global_connect
utl::info FLW 945 "scan enable: $repeaters repeaters on $line lines from the port"
detailed_placement

# CONSTRAINTS AGAIN
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SCU_SDC_FILE)
estimate_parasitics -placement

# PARTITION CLOCK PINS
# A partition's registers are clocked at its pin's arrival plus the insertion
# delay of its view, midway between the view's earliest and latest sink. They
# are aimed 15 ps ahead of the top's registers at the slow corner, which is
# where the tree builder puts them. The stream ports reach 4,300 FIFO
# registers a partition with no minimum input delay, across the derated
# difference of two clock paths of 600 ps, and each 10 ps that a partition
# comes later costs about 2,000 hold buffers in the edge bands. A partition
# that comes early gets a buffer in front of its pin, one a round; one that
# comes late moves to the net above its driver.
proc view_insertion_delay {library slew} {
  set file [open $library]
  set text [read $file]
  close $file
  set template [string first "lu_table_template(template_6)" $text]
  regexp -start $template {index_1\("([^"]+)"\)} $text -> index
  set slews [split $index ,]
  set clock [string first {pin("clk")} $text]
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set arc [string first "timing_type : $kind" $text $clock]
    regexp -start $arc {values\("([^"]+)"\)} $text -> values
    set values [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    set fraction [expr {min(1.0, max(0.0, ($slew - $low) / ($high - $low)))}]
    set total [expr {$total + [lindex $values [expr {$i - 1}]] \
      + $fraction * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
  }
  return [expr {$total / 2}]
}

# The pin is read in the slow scene alone, as the registers' mean is. With
# both corners loaded, its arrival_min_rise property is the fast corner's,
# which read every pin about 70 ps early.
proc partition_offset {pin register_mean} {
  sta::with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
  set arrival [expr {($early + $late) / 2}]
  if {[catch {get_property $pin slew_max_rise} slew]} {
    set slew 30.0
  }
  set delay [view_insertion_delay $::env(PARTITION_VIEW_DIR)/scu_partition_SS.lib $slew]
  return [list [expr {$arrival + $delay - $register_mean}] $arrival $delay]
}

set aim -15
set tolerance 12
set centre_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0 / $dbu}]
set register_mean [mean_clock_arrival clk slow]
set moves 0
for {set partition 0} {$partition < 8} {incr partition} {
  set pin [get_pins u_part$partition/clk]
  set iterm [[$block findInst u_part$partition] findITerm clk]
  for {set round 0} {$round < 12} {incr round} {
    lassign [partition_offset $pin $register_mean] offset arrival delay
    utl::info FLW 960 [format "u_part%d clock pin %.1f ps, view %.1f ps, %+.1f ps from the registers' mean %.1f ps" \
      $partition $arrival $delay $offset $register_mean]
    if {abs($offset - $aim) <= $tolerance} {
      break
    }
    set net [$iterm getNet]
    if {$offset < $aim} {
      set box [$iterm getBBox]
      set pin_y [expr {[$box yMin] / double($dbu)}]
      set spine_side [expr {$pin_y < $centre_y ? 1.0 : -1.0}]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list u_part$partition/clk] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {$pin_y + $spine_side}]] \
        -buffer_name u_part${partition}_clock_delay -net_name u_part${partition}_clock_delay
    } else {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
        utl::warn FLW 961 "u_part$partition is late and its clock pin has no buffer to skip"
        break
      }
      $iterm disconnect
      $iterm connect [[$driver findITerm A] getNet]
    }
    incr moves
    estimate_parasitics -placement
  }
}
utl::info FLW 962 "partition clock pins balanced in $moves moves"
detailed_placement

# REPAIR
# Hold is repaired with scan_en left free, so that the chains get their hold
# buffers too; sign-off's shift mode holds scan_en at 1, where the timer
# passes no edge through the clock gates. The stream ports reach the
# partitions' FIFO registers with no minimum input delay, across the derated
# difference of two long clock paths, so hold needs more buffers than the
# default share of the cells.
#
# The scan enable tree keeps its cells through both repairs. Its nets carry
# no timed path, so setup repair, which sizes every cell for slack and area,
# shrank its buffers into delay cells: routed, one such cell drove its seven
# loads with 0.38 ns of slew at SS against 0.32 ns (run T27).
estimate_parasitics -placement
set scan_enable_cells [get_cells {scan_en_tree_* scan_en_repeater_*}]
set_dont_touch $scan_enable_cells
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold -max_buffer_percent 60
unset_dont_touch $scan_enable_cells

# With scan_en held constant no later repair sees the scan enable nets'
# slew, which sign-off checks in both modes. Slew is repaired here, while
# scan_en is free.
repair_design -slew_margin 20 -cap_margin 10

# The enable's nets alone are repaired once more, to half of each limit:
# on their routed wires the upper levels read up to 0.34 ns of slew at SS,
# over the 0.32 ns limit, where the placement's estimate had read less than
# 0.26 ns (run T27). Every other net is held while they are.
proc scan_enable_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets {*}[scan_enable_nets [$output getNet]]
      }
    }
  }
  return $nets
}
set enable_nets [scan_enable_nets [[$block findBTerm scan_en] getNet]]
array unset enable_net
foreach net $enable_nets {
  set enable_net($net) 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![info exists enable_net($net)]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
utl::info FLW 963 "scan enable: [llength $enable_nets] nets repaired to half their slew limits"
repair_design -slew_margin 50 -cap_margin 10
foreach net $held_nets {
  $net setDoNotTouch 0
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUMMARY
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
