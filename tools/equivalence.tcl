set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

# STAGES
# The flow's synthesis runs unchanged and also writes its inner stages, which
# guide the proof. The netlist stays the same byte for byte, so the stages fit
# every later netlist of the same RTL.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::stages_dir
}

source tools/synth.tcl
