export DESIGN_NAME = crewel_scu
export DESIGN_NICKNAME = crewel_scu
export PLATFORM = asap7
export FLOW_DIR = $(PROJECT_ROOT)/flow/crewel_scu

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/crewel_scu_func.sdc
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# DFFHQx4 and DFFLQx4 have no scan twin, so they stay out of every repair.
# The platform sets this list after the design does, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# MACROS
# Setup is repaired at the slow corner and hold at the fast one, each with
# the partition's and the monitor's view of that corner.
export ADDITIONAL_LEFS = $(PARTITION_VIEW_DIR)/scu_partition.lef $(PROJECT_ROOT)/ip/tv_monitor/tv_monitor.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEW_DIR)/scu_partition_SS.lib $(PROJECT_ROOT)/ip/tv_monitor/tv_monitor_SS.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEW_DIR)/scu_partition_FF.lib \
  $(PROJECT_ROOT)/ip/tv_monitor/tv_monitor_FF.lib

# FLOORPLAN
# Two rows of four partitions around a 56.7 um spine, 5.4 um bands at the
# north and south edges for the port buffers, and 10.8 um channels between the
# columns, which reach the core's west and east edges. The outline follows from
# the partition's abstract. Every east-west wire of the top runs in the spine
# or the bands, because the partitions block M1 to M6. At 40.5 um the spine's
# east end needed up to 126% of its horizontal tracks at global routing.
export SCU_EDGE_BAND = 5.4
export SCU_CHANNEL = 10.8
export SCU_SPINE = 56.7
export DIE_AREA := $(shell python3 $(FLOW_DIR)/outline.py die $(PARTITION_VIEW_DIR)/scu_partition.lef)
export CORE_AREA := $(shell python3 $(FLOW_DIR)/outline.py core $(PARTITION_VIEW_DIR)/scu_partition.lef)
export SCU_MONITOR_HALO = 4.0
export SCU_MONITOR_SOUTH_GAP = 4.32
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# A strip along each partition's spine edge stays free of cells, for the
# wires into its pins.
export SCU_PIN_STRIP = 2.16

# POWER GRID
# The grid's finish also makes the spare cells.
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_finish.tcl

# SPARE CELLS
# Forty-one clusters: fifteen along the middle of the spine, from the ring
# node at the west end to the output stage at the east, ten in each edge
# band, and one in each half of the three channels between the columns. The
# spine's pitch of 49.1 um keeps every site of the spine within 37 um of a
# cluster, and the bands' pitch of 73.9 um every site of theirs. Clusters c04
# and c05 stand either side of the monitor, just north of its keep-out.
include $(PROJECT_ROOT)/flow/common/spares.mk
export SCU_SPARE_CLUSTERS = \
  25.6,123.93 74.7,123.93 123.8,123.93 172.9,123.93 222.0,123.93 271.2,123.93 320.3,123.93 \
  369.4,123.93 418.5,123.93 467.6,123.93 516.7,123.93 565.8,123.93 614.9,123.93 664.0,123.93 \
  713.1,123.93 \
  36.9,2.7 110.8,2.7 184.7,2.7 258.5,2.7 332.4,2.7 406.3,2.7 480.2,2.7 554.0,2.7 627.9,2.7 701.8,2.7 \
  36.9,245.16 110.8,245.16 184.7,245.16 258.5,245.16 332.4,245.16 406.3,245.16 480.2,245.16 \
  554.0,245.16 627.9,245.16 701.8,245.16 \
  182.52,50.5 369.36,50.5 556.2,50.5 182.52,197.4 369.36,197.4 556.2,197.4

# PLACEMENT
# The read-out ORs become chains along the spine. The output register keeps
# to the spine's east edge and the ring node to its west end.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spine_chains.tcl
export SCU_OUTPUT_REGISTER_LENGTH = 20
# Half registers: x of the bits at the partitions' west edge, and bands of
# rows either side of the spine's middle, clear of its spare clusters.
export SCU_HALF_REGISTER_X = 404
export SCU_HALF_REGISTER_ROWS = 12
export SCU_HALF_REGISTER_GAP = 4.05
export SCU_RING_NODE_LENGTH = 40
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_finish.tcl
export SCAN_CHAINS = 8
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The builder balances the partitions' clock pins by the insertion delay of
# their views against the top's own registers. Registers on port paths must
# stay within 30 ps of the mean arrival, hence the skew bound, and the
# clock-pin slew is held to 60 ps.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export CTS_ARGS = -max_skew 30 -max_sink_slew 60 -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export SCU_SDC_FILE = $(PROJECT_ROOT)/constraints/crewel_scu_func.sdc
# Registers a copy of a clock gate drives.
export SCU_CLOCK_GATE_FANOUT = 24
# Scan enable tree, from the registers up: fanout and cell of each level.
export SCU_SCAN_ENABLE_TREE = 16 BUFx4f_ASAP7_75t_L 8 BUFx8_ASAP7_75t_L 8 BUFx12f_ASAP7_75t_L 4 BUFx16f_ASAP7_75t_L
# Repeaters on the lines from the scan_en port to the tree's root buffers.
# A routed span of 143 um from a repeater to a root buffer read 0.38 ns of
# slew at SS against 0.32 ns (run T27).
export SCU_SCAN_ENABLE_REACH = 100
export SCU_SCAN_ENABLE_REPEATER = BUFx12f_ASAP7_75t_L

# REPAIR
# Hold inside a partition reads 4 to 6 ps worse in flat timing than by its
# views, so the top keeps that much hold in hand.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 6

# ROUTING
# Top signals stay on M2 to M7; M8 and M9 carry the supply only. The clock
# runs on M4 to M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export SCU_CLOCK_TOP_LAYER = M7
# The read-out bus keeps to no layers of its own: held to M4 and above, its
# 13,000 nets met in via stacks along the spine's edges and detailed routing
# left 200,000 faults.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# The stock repair after global routing buffered every wire that it found
# long, 33,000 buffers for 18 slew misses, and the routes then overflowed.
# Only timing is repaired on the global routes.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_finish.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_finish.tcl

# FINISH
# The supply drop is measured by sign-off, from the bumps, and not by the
# flow's report, which the M8 and M9 straps stop without their resistance.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
# The register files and the monitor have no layout of their own here.
export GDS_ALLOW_EMPTY = fake.*|tv_monitor
export ADDITIONAL_GDS = $(PARTITION_VIEW_DIR)/scu_partition.gds
