set design $::env(ABSTRACT_DESIGN)
set top_layer $::env(ABSTRACT_TOP_LAYER)
set output $::env(ABSTRACT_LEF)
foreach file [concat $::env(ABSTRACT_LEFS) $::env(ABSTRACT_DEF)] {
  if {![file readable $file]} {
    puts "ABSTRACT FAIL $file is missing"
    exit 1
  }
}

foreach lef $::env(ABSTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(ABSTRACT_DEF)

# ABSTRACT
# Pins and supply pins as laid out. The writer covers every layer that holds
# a shape, the supply layers and implants too, which would close the supply
# pins on M9 to the chip's grid. The obstruction is replaced by one rectangle
# over the die on each routing layer up to the block's top signal layer.
write_abstract_lef -bloat_occupied_layers $output.written

set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set box [format "%g %g %g %g" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $scale}
}]]
set last [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
if {$last == 0} {
  puts "ABSTRACT FAIL $top_layer is not a routing layer"
  exit 1
}
set obstruction "  OBS\n"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $last} {
    append obstruction "    LAYER [$layer getName] ;\n      RECT $box ;\n"
  }
}
append obstruction "  END\n"

set channel [open $output.written]
set text [read $channel]
close $channel
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} {
  puts "ABSTRACT FAIL the written LEF has no obstruction to replace"
  exit 1
}
# M8 STRAPS
# The block's M8 straps are supply metal over its whole width, above the
# obstructed layers. They are written as further ports of the VDD and VSS
# pins, beside the M9 straps that carry the pins: as pin shapes they keep the
# chip's other nets off them, as an obstruction would, and they also say which
# supply each one is, so that a chip grid on M8 may join its own net and is
# not read as a short to an obstruction.
set strap_layer $::env(ABSTRACT_STRAP_LAYER)
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    puts "ABSTRACT FAIL no $net_name net"
    exit 1
  }
  set rects {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $strap_layer} continue
      lappend rects [format "        RECT %g %g %g %g ;" {*}[lmap value [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] {
        expr {double($value) / $scale}
      }]]
    }
  }
  if {![llength $rects]} {
    puts "ABSTRACT FAIL $net_name has no straps on $strap_layer"
    exit 1
  }
  set port "    PORT\n      LAYER $strap_layer ;\n[join $rects \n]\n    END\n"
  if {![regsub "\n  END $net_name\n" $text "\n$port  END $net_name\n" text]} {
    puts "ABSTRACT FAIL the written LEF has no pin $net_name"
    exit 1
  }
  puts "ABSTRACT $net_name: [llength $rects] straps on $strap_layer"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
file delete $output.written
puts "ABSTRACT PASS $output"
