# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 and M5 straps (each rail every 2.7 um) feed the top's own
# cells. The M8 and M9 mesh of 1.6 um straps, each rail every 5.4 um on both,
# spreads the current from the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Via arrays above M5 use wider cut pitches than pdngen's default, which
# breaks the kit's V6 and V8 spacing. The stacks from M5 to M8 are held to
# four rows, because their M6 and M7 pads are no wider than the array and M6
# may be at most 640 nm wide across its direction.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# M7 straps cross each partition's M6 pins and join them to every M8 strap
# above. Sign-off's drop analysis draws a hardened block's whole current at
# the centre of its M6 pins, so a VDD strap stands on the partition's
# vertical centre line with a VSS strap either side, and both rails meet the
# pins within 0.5 um of that point. The other straps follow in pairs every
# 5.4 um. The straps end at the partition's edges, so that no M7 or V7 of the
# grid reaches the bands and the spine.
set partition_master [[ord::get_db] findMaster scu_partition]
set partition_centre [expr {[$partition_master getWidth] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
define_pdn_grid -name partitions -macro -cells scu_partition -voltage_domains CORE \
  -halo {0 0.6 0 0.6}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 \
  -offset [expr {fmod($partition_centre + 2.364, 5.4)}] -starts_with POWER

# The centre straps stand 0.192 um apart. With a VSS strap 0.128 um from the
# VDD strap, pdngen left it out without a message.
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -pitch 5.4 -nets VDD \
  -offset $partition_centre -number_of_straps 1
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -pitch 1.472 -nets VSS \
  -offset [expr {$partition_centre - 0.736}] -number_of_straps 2
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.114

# MONITOR
# Its M5 stripes meet the M8 straps that cross its body.
define_pdn_grid -name monitor -macro -cells tv_monitor -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid monitor -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
