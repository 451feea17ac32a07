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
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# MACROS
export ADDITIONAL_LEFS = $(PARTITION_LEF) $(PROJECT_ROOT)/ip/tv_monitor/tv_monitor.lef
export ADDITIONAL_LIBS = $(PARTITION_LIB) $(PROJECT_ROOT)/ip/tv_monitor/tv_monitor_SS.lib

# FLOORPLAN
# Two rows of four partitions around a 40.5 um spine, 5.4 um bands at the
# north and south edges for the port buffers, and 10.8 um channels between the
# columns, which reach the core's west and east edges. The outline follows from
# the partition's abstract.
export SCU_EDGE_BAND = 5.4
export SCU_CHANNEL = 10.8
export SCU_SPINE = 40.5
export DIE_AREA := $(shell python3 $(FLOW_DIR)/outline.py die $(PARTITION_LEF))
export CORE_AREA := $(shell python3 $(FLOW_DIR)/outline.py core $(PARTITION_LEF))
export SCU_MONITOR_HALO = 4.0
export SCU_MONITOR_SOUTH_GAP = 4.32
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# The output stage keeps to the spine's east end and the ring node to its west end.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions.tcl
export SCU_OUTPUT_STAGE_LENGTH = 150
export SCU_RING_NODE_LENGTH = 40
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/repair_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ROUTING
# Top signals stay on M2 to M7; M8 and M9 carry the supply only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
