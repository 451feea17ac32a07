foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# PATCHED REGION
# The spine from the ring node to the alarm path, with the spares that the
# revision uses and the nets that it routed. Other nets, fill and the supply
# are left out so that the cells and the new wires stay in sight.
set nets [split [string trim [read [open $::env(IMAGE_NETS)]]] \n]
set spares [split [string trim [read [open $::env(IMAGE_SPARES)]]] \n]

proc draw_region {} {
  global nets spares
  set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false}]
  foreach spare $spares {
    select -type Inst -name $spare -highlight 0
  }
  foreach net $nets {
    select -type Net -name $net -highlight 1
  }
  save_image -area $::env(IMAGE_AREA) -width 3200 {*}$options $::env(IMAGE_FILE)
}
gui::show draw_region false
