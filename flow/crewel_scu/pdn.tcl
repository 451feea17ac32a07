# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 and M5 straps (each rail every 2.7 um) feed the top's own
# cells. The M8 and M9 mesh (1.6 um straps, each rail every 5.4 um on M8 and
# 10.8 um on M9) spreads the current from the bumps; at 1.5 W/mm2 it drops under
# 0.3% between bumps 50 um apart.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Via arrays above M5 use wider cut pitches than pdngen's default, which
# breaks the kit's V6 and V8 spacing.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's M6 supply pins are joined by via stacks where M9 crosses them.
define_pdn_grid -name partitions -macro -cells scu_partition -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.114

# MONITOR
# Its M5 stripes meet the M8 straps that cross its body.
define_pdn_grid -name monitor -macro -cells tv_monitor -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid monitor -layers {M5 M8} -cut_pitch 0.114
