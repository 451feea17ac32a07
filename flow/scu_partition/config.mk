export DESIGN_NAME = scu_partition
export DESIGN_NICKNAME = scu_partition
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PARTITION_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/scu_partition_func.sdc

# LIBRARIES
# LVT is the main library and gives the flops and clock buffers; SLVT is
# allowed where a path needs it.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 and DFFLQx4 have no scan twin, so they stay out of every repair.
# The platform sets this list after the design does, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# FLOORPLAN
# The outline was sized for 48% utilization of the routed layout and is held
# at the size declared at RTL freeze. The margin of 2.16 um keeps the edge
# pins clear of the straps.
export DIE_AREA = 0 0 176.04 90.18
export CORE_AREA = 2.16 2.16 173.88 88.02
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scu_partition/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scu_partition/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Band under the bank row, in um. The read-out register and the output
# buffers take about 310 um2 at placement, which is 2.9 um of the core's
# width at the placement density. The M4 track phase lifts the row to
# 8.64 um, which leaves 4.48 um.
export SCU_READOUT_BAND = 3
export PDN_TCL = $(PROJECT_ROOT)/flow/scu_partition/pdn.tcl

# SPARE CELLS
# Fifteen clusters: four through the bank channels, where the bank pins face
# each other, two rows of four across the cell field north of the banks, each
# in line with a channel, and three in the read-out band under the banks.
# Thirteen would cover every site, but would leave the spares at about 1.0%
# of the partition's cells, on the edge of the range. They are made after
# the grid.
include $(PROJECT_ROOT)/flow/common/spares.mk
export SCU_SPARE_CLUSTERS = 23.6,25 66.9,25 109.6,25 152.6,25 \
  23.6,55 66.9,55 109.6,55 152.6,55 23.6,77 66.9,77 109.6,77 152.6,77 30,5 88,5 146,5
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/common/spares.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = 8

# CLOCK TREE
# The banks' clock gates are taken off the clock before the tree is built and
# hung on the register tree after it, so the builder makes no macro tree. The
# port registers must stay within 30 ps of the mean arrival, hence the skew
# bound, and the clock-pin slew is held to 60 ps.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scu_partition/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scu_partition/cts_finish.tcl
export CTS_ARGS = -max_skew 30 -max_sink_slew 60 -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Scan enable tree, from the registers up: fanout and cell of each level.
export SCU_SCAN_ENABLE_TREE = 16 BUFx4f_ASAP7_75t_L 8 BUFx8_ASAP7_75t_L 8 BUFx12f_ASAP7_75t_L 4 BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# Lead of the net that a bank's clock gate hangs on, before the registers'
# mean arrival (ps, SS). The gate and its wire take it back, so the banks are
# clocked at about the mean, not a leaf level after it.
export SCU_BANK_CLOCK_LEAD = 60
export SCU_BANK_CLOCK_GATE = ICGx5_ASAP7_75t_L
# Registers a copy of a clock gate drives.
export SCU_CLOCK_GATE_FANOUT = 24
export SCU_SDC_FILE = $(PROJECT_ROOT)/constraints/scu_partition_func.sdc

# REPAIR
# The bank inputs need 50 ps of hold, which their Liberty states. The hold
# margin covers what flat timing across the top finds worse than the block.
# The setup margin covers what detailed routing can add over the estimated
# wires that repair works with.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 6

# ROUTING
# The clock keeps to M4 and M5, below the M6 straps that carry the supply pins.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export SCU_CLOCK_TOP_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scu_partition/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scu_partition/global_route_finish.tcl
