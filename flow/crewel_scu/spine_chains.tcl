set block [ord::get_db_block]

# OR CHAINS ALONG THE SPINE
# Synthesis ORs the read-out buses of a row's four partitions in one gate a
# bit, so four wires a bit ran the length of the spine to it, more than its
# horizontal tracks hold. Each such gate becomes a chain of two-input gates
# from west to east, which the placer strings along the partitions' pins, so
# that one wire a bit passes each column.
set or_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_L]
set chains 0
foreach inst [$block getInsts] {
  if {![string match OR4x* [[$inst getMaster] getName]]} continue
  set inputs {}
  foreach pin {A B C D} {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend inputs [list $net [lindex [[$iterm getInst] getLocation] 0]]
      }
    }
  }
  if {[llength $inputs] != 4} continue
  set inputs [lsort -integer -index 1 $inputs]

  set name [$inst getName]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  set source [lindex $inputs 0 0]
  foreach link {1 2 3} {
    set gate [odb::dbInst_create $block $or_master "${name}_chain$link"]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect [lindex $inputs $link 0]
    if {$link == 3} {
      set source $output
    } else {
      set source [odb::dbNet_create $block "${name}_chain${link}_out"]
    }
    [$gate findITerm Y] connect $source
  }
  incr chains
}
global_connect
utl::info FLW 945 "$chains four-way ORs of partition outputs made chains along the spine"

# REGIONS
source $::env(FLOW_DIR)/regions.tcl

# READ-OUT BUS LAYERS
# The bus runs west to east on M4 and M6, with M5 for the hops to the
# partitions' pins: on the layers that the router chose, M2 and M3 among
# them, its repeated wire took 1.3 ps/um against 0.33 ps/um on the best
# layers, and the spine stage missed by 100 ps. The bus is the partitions'
# read-out nets, the chains, and the half registers' outputs with the merge
# gates behind them.
set spine_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "scu_partition"} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^rd_(lanes|alive|last)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict set spine_nets [[$iterm getNet] getName] 1
      }
    }
  } elseif {[regexp {_chain[123]$} $name]} {
    dict set spine_nets [[[$inst findITerm Y] getNet] getName] 1
  } elseif {[regexp {^u_merge\.(west|east)_(lanes|alive)\[} $name]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      dict set spine_nets [[$iterm getNet] getName] 1
      foreach load [[$iterm getNet] getITerms] {
        set master [[$load getInst] getMaster]
        if {![$load isInputSignal] || [$master isSequential] || [$master isBlock]} continue
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            dict set spine_nets [[$output getNet] getName] 1
          }
        }
      }
    }
  }
}
set spine_nets [dict keys $spine_nets]
utl::info FLW 946 "read-out bus: [llength $spine_nets] nets kept to $::env(SCU_SPINE_LAYERS)"
source $::env(SCU_SPINE_LAYERS_TCL)
