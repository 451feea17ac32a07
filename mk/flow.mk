.PHONY: synth-partition floorplan-partition ci-partition place-partition

STAMP := python3 flow/common/stamp.py
PARTITION_BUILD := build/scu_partition
PARTITION_RTL ?= $(addprefix rtl/,scu_partition.sv scu_in_port.sv scu_slot_alloc.sv scu_xbar.sv \
	scu_ring_write.sv scu_wave_builder.sv scu_readout.sv scu_sram.sv scu_clock_gate.sv scu_sync.sv)
PARTITION_SDC := constraints/scu_partition_func.sdc constraints/scu_partition_shift.sdc constraints/scu_partition_ports.sdc
PARTITION_CONFIG := flow/scu_partition/config.mk
PARTITION_RESULTS := $(PARTITION_BUILD)/orfs/results/asap7/scu_partition/base
PARTITION_NETLIST := $(PARTITION_BUILD)/synth/scu_partition.v
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

PARTITION_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(PARTITION_CONFIG) WORK_HOME=$(CURDIR)/$(PARTITION_BUILD)/orfs \
	PROJECT_ROOT=$(CURDIR) PARTITION_NETLIST=$(CURDIR)/$(PARTITION_NETLIST) \
	OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(NUM_CORES)

# SYNTHESIS
$(PARTITION_BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(PARTITION_RTL) rtl/scu_config.svh $(SYNTHESIS_SCRIPT) $(PARTITION_SDC) -- "$(SYNTHESIS_VERSION)" "$(NUM_CORES)"

$(PARTITION_NETLIST): $(PARTITION_BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	$(call synthesize,scu_partition,$(@D),constraints/scu_partition_func.sdc,$(PARTITION_RTL))

$(PARTITION_BUILD)/synth/cells_by_unit.txt: $(PARTITION_NETLIST) flow/common/cells_by_unit.py
	python3 flow/common/cells_by_unit.py $< $(PLATFORM_LIBS) > $@

synth-partition: $(PARTITION_NETLIST) $(PARTITION_BUILD)/synth/cells_by_unit.txt
	@cat $(PARTITION_BUILD)/synth/cells_by_unit.txt

# FLOORPLAN
# Outline, pins, banks, taps, grid and the swap to scan flops.
$(PARTITION_BUILD)/floorplan/inputs.sha: $(PARTITION_NETLIST) FORCE
	@$(STAMP) $@ $(PARTITION_NETLIST) $(PARTITION_SDC) $(PARTITION_CONFIG) \
		flow/scu_partition/pins.tcl flow/scu_partition/macros.tcl flow/scu_partition/pdn.tcl \
		flow/common/scan_swap.tcl -- "$(ROUTER_VERSION)" "$(NUM_CORES)"

$(PARTITION_RESULTS)/2_floorplan.odb: $(PARTITION_BUILD)/floorplan/inputs.sha
	$(PARTITION_FLOW) do-yosys do-1_synth do-floorplan

floorplan-partition: $(PARTITION_RESULTS)/2_floorplan.odb

# GLOBAL PLACEMENT
# The scan chains are stitched by place right after it.
$(PARTITION_BUILD)/globalplace/inputs.sha: $(PARTITION_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(PARTITION_RESULTS)/2_floorplan.odb $(PARTITION_RESULTS)/2_floorplan.sdc \
		$(PARTITION_CONFIG) flow/common/scan_stitch.tcl -- "$(ROUTER_VERSION)" "$(NUM_CORES)"

$(PARTITION_RESULTS)/3_3_place_gp.odb: $(PARTITION_BUILD)/globalplace/inputs.sha
	$(PARTITION_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# CI
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin, in each mode.
PARTITION_CHECK = CHECK_DESIGN=3_3_place_gp.odb CHECK_DIR=$(CURDIR)/$(@D) \
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/placement_checks.tcl
UNMATCHED := STA-036[0-9]|STA-0471|not found|does nothing

$(PARTITION_BUILD)/ci/checks.log: $(PARTITION_RESULTS)/3_3_place_gp.odb flow/common/placement_checks.tcl $(PARTITION_SDC)
	mkdir -p $(@D)
	rm -f $@.tmp
	$(PARTITION_CHECK) CHECK_MODE=func CHECK_SDC=constraints/scu_partition_func.sdc RUN_LOG_NAME_STEM=ci_func >> $@.tmp 2>&1 \
		|| { grep "^CHECK\|Error" $@.tmp; false; }
	$(PARTITION_CHECK) CHECK_MODE=shift CHECK_SDC=constraints/scu_partition_shift.sdc RUN_LOG_NAME_STEM=ci_shift >> $@.tmp 2>&1 \
		|| { grep "^CHECK\|Error" $@.tmp; false; }
	! grep -E "$(UNMATCHED)" $@.tmp
	mv $@.tmp $@
	@grep "^CHECK" $@

ci-partition: $(PARTITION_BUILD)/ci/checks.log

# DETAILED PLACEMENT
$(PARTITION_BUILD)/place/inputs.sha: $(PARTITION_RESULTS)/3_3_place_gp.odb FORCE
	@$(STAMP) $@ $(PARTITION_RESULTS)/3_3_place_gp.odb $(PARTITION_CONFIG) -- "$(ROUTER_VERSION)" "$(NUM_CORES)"

$(PARTITION_RESULTS)/3_place.odb: $(PARTITION_BUILD)/place/inputs.sha
	$(PARTITION_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(PARTITION_BUILD)/place/scu_partition.def $(PARTITION_BUILD)/place/timing.rpt &: $(PARTITION_RESULTS)/3_place.odb flow/common/placed_report.tcl
	mkdir -p $(@D)
	REPORT_DESIGN=3_place.odb REPORT_DIR=$(CURDIR)/$(@D) REPORT_SDC=constraints/scu_partition_func.sdc \
		REPORT_UNITS="u_in_port u_slot_alloc u_xbar u_ring_write u_wave_builder u_readout" \
		$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_report.tcl RUN_LOG_NAME_STEM=placed_report > $(@D)/placed_report.log 2>&1 \
		|| { tail -40 $(@D)/placed_report.log; false; }

doc/images/scu_partition_place.png: $(PARTITION_BUILD)/place/scu_partition.def flow/common/layout_image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ $(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/layout_image.tcl \
		RUN_LOG_NAME_STEM=layout_image OPENROAD_EXE=$(shell command -v openroad) QT_QPA_PLATFORM=offscreen > $(PARTITION_BUILD)/place/layout_image.log 2>&1 \
		|| { tail -20 $(PARTITION_BUILD)/place/layout_image.log; false; }

place-partition: $(PARTITION_BUILD)/place/scu_partition.def doc/images/scu_partition_place.png
	@grep -A4 "^PLACED" $(PARTITION_BUILD)/place/timing.rpt
