# MACRO VIEWS
# The partitions and the monitor are read as library cells ahead of the kit, so
# they stay black boxes. Their views use the kit's units.
lassign $argv top out_dir sdc_file threads views
foreach view $views {
  read_liberty $view
}

set argv [list $top $out_dir $sdc_file $threads {*}[lrange $argv 5 end]]
source tools/synth.tcl
