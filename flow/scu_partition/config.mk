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
# Core 153.576 x 76.95 um: the first synthesis (5657 um2 with the banks) at
# 47.9% utilization, twice as wide as tall. The margin of 2.16 um keeps the
# edge pins clear of the straps.
export DIE_AREA = 0 0 157.896 81.27
export CORE_AREA = 2.16 2.16 155.736 79.11
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scu_partition/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scu_partition/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/scu_partition/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = 8

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
