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
