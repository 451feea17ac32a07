source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DIR)/6_final.odb
read_sdc $::env(ECO_BASE_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_CONNECTIONS)

set block [ord::get_db_block]

# TARGET NETS
# Every pin named by the connections is read before any of them moves.
set target_nets {}
foreach connection $eco_connections {
  lassign $connection instance_name pin kind target
  switch $kind {
    pin {
      set source_name [string range $target 0 [expr {[string last / $target] - 1}]]
      set source_pin [string range $target [expr {[string last / $target] + 1}] end]
      set source [$block findInst $source_name]
      if {$source == "NULL" || [$source findITerm $source_pin] == "NULL"} {
        error "ECO: no pin $target in the base layout"
      }
      set net [[$source findITerm $source_pin] getNet]
      if {$net == "NULL"} {
        error "ECO: pin $target has no net"
      }
    }
    new {
      set net [$block findNet $target]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block $target]
      }
    }
    net {
      set net [$block findNet $target]
      if {$net == "NULL"} {
        error "ECO: no net $target in the base layout"
      }
    }
  }
  lappend target_nets $net
}

# GLOBAL ROUTES
# Every net that the revision touches, clock leaves included, is routed
# again below the closed layers, so that their masks stay as they are. The
# layer range itself stays the base's: narrowing it would route anew every
# net above it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(SCU_CLOCK_TOP_LAYER)
set_global_routing_layer_adjustment $::env(ECO_CLOSED_LAYERS) 1.0
global_route -start_incremental

# CONNECTIONS
# The spares taken are spares no longer, so they and the nets that they
# leave lose their do-not-touch mark; the tie nets keep theirs.
foreach spare $eco_spares {
  set instance [$block findInst [lindex $spare 0]]
  if {$instance == "NULL" || [[$instance getMaster] getName] != [lindex $spare 1]} {
    error "ECO: spare [lindex $spare 0] is not a [lindex $spare 1] of the base layout"
  }
  $instance setDoNotTouch 0
}

set touched {}
set left {}
foreach connection $eco_connections net $target_nets {
  lassign $connection instance_name pin
  set instance [$block findInst $instance_name]
  if {$instance == "NULL"} {
    error "ECO: no instance $instance_name in the base layout"
  }
  set iterm [$instance findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net != "NULL"} {
    set keep_mark [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $keep_mark
    dict set touched [$old_net getName] $old_net
    dict set left [$old_net getName] $old_net
  }
  set keep_mark [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $keep_mark
  dict set touched [$net getName] $net
}

# ROUTES
# A net that a pin left loses its wires, which still reach that pin. A net
# that only gains pins keeps its wires, and the router joins the new pins to
# them, so its masks change only where it grows.
foreach {name net} $left {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $eco_spares] spares taken, [llength $eco_connections] pins connected,\
  [dict size $touched] nets touched, [dict size $left] of them routed anew"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# The touched nets are routed first, on their guides' layers.
source $::env(PROJECT_ROOT)/tools/eco_route.tcl
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# The database keeps the layer settings, so the platform's are restored.
source $::env(PLATFORM_DIR)/fastroute.tcl

# RESULTS
# The final stages of the flow read these as the filled design.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_BASE_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
set routed_nets [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $routed_nets [join [lsort [dict keys $touched]] \n]
close $routed_nets
