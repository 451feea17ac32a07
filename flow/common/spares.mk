# SPARE CELLS
# The mix of each spare cluster, master and count in turn; flow/common/spares.tcl
# builds the clusters and scripts/check_spares.py holds the layouts to them.
# It is sized for the fixes that a metal-only change is expected to make here:
# a credit or port condition (NAND, NOR, AOI and OAI gates, an inverter), a
# select or merge term (AO22 or OA22 with an inverter is a 2:1 multiplexer),
# a tag or parity compare (XOR2), a buffer to repair a longer wire, and
# registers for a delayed or held bit of the ring or the port logic.
# The registers are scan flops, so that a revision can splice a new register
# into a chain and keep full scan. An unstitched scan flop does all that a
# plain one does, so no plain flop is kept. Two a cluster hold the top to 779
# spares, fewer than the 819 that were 1.90% of its cells in release 1.1, and
# a fix of four registers, as in release 1.2, takes two neighbouring clusters.
export SCU_SPARE_MIX = \
  INVx2_ASAP7_75t_L 1 INVx4_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1 \
  NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 \
  AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 \
  OA22x2_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2
export SCU_SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SCU_SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
