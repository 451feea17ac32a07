read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# CELLS AND BANKS
# The wires and the supply straps would hide the cells, so only the cells,
# the banks with their names and M1 are drawn, and the spare cells are
# highlighted. The display controls work only inside the viewer, hence
# gui::show.
proc draw_partition {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name spare_* -highlight 0
  save_image -resolution 0.1 $::env(IMAGE_FILE)
}
gui::show draw_partition false
