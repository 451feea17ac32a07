set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)
foreach file [concat $::env(VIEW_LEFS) $::env(VIEW_LIBS) $::env(VIEW_NETLIST) $::env(VIEW_SDC) $::env(VIEW_SPEF)] {
  if {![file readable $file]} {
    puts "VIEWS FAIL $file is missing"
    exit 1
  }
}

# DESIGN
# One corner a session: with several loaded, the fast view gets the slow
# corner's clock-to-output, which hides hold at the next level.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design $design

# The constraints leave out the port drivers, which the model would count into every arc.
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# TIMING MODEL
set library $::env(VIEW_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $library
if {![file size $library]} {
  puts "VIEWS FAIL $library is empty"
  exit 1
}
puts "VIEWS PASS $library"
