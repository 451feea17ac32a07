foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply mesh would hide the cells, so it is left out of the picture, and
# so are the fill cells. Of a routed layout only M6 and M7 are drawn, which
# carry the long wires of the spine and leave the cells below them in sight.
# The spare cells are highlighted, which works only inside the viewer, hence
# gui::show.
proc draw_top {} {
  set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Blockages true} -display_option {{Instances/Physical/Fill cell} false}]
  foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5 V6} {
    lappend options -display_option [list Layers/$layer false]
  }
  select -type Inst -name spare_* -highlight 0
  save_image -width 3200 {*}$options $::env(IMAGE_FILE)
  if {[info exists ::env(IMAGE_SMALL_FILE)]} {
    save_image -width 600 {*}$options $::env(IMAGE_SMALL_FILE)
  }
}
gui::show draw_top false
