lassign $argv top out_dir sdc_file threads
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# LVT comes first and sets the units; the register file's view is read last.
foreach vt {LVT SLVT} {
  foreach group {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops have no asynchronous
# reset, so only the DFFHQN flops are left for registers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}
set_thread_count $threads

# SOURCES
read_rtl -top $top -include rtl $rtl_files

# REGISTERS
# Registers keep their names and polarity for the rtl and equivalence checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules for the cell count, with logic optimised across them.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the
# depth of the clock tree must not count against them.
set_clock_latency 0 [all_clocks]

synthesize -effort high

# REPORTS
report_results
report_results > $out_dir/synth_results.txt
stat > $out_dir/cell_usage.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record $out_dir/registers.tsv

write_netlist -flat -paths $out_dir/$top.v
