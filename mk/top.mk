.PHONY: placed-partition-views synth-top floorplan-top place-top check-floorplan check-floorplan-bad ci-floorplan-check bump-sources

TOP_BUILD := build/crewel_scu
TOP_RTL := rtl/crewel_scu.sv rtl/scu_retire.sv rtl/scu_merge.sv rtl/scu_alarm.sv rtl/scu_ring_node.sv \
	rtl/scu_mon_if.sv rtl/scu_sync.sv rtl/scu_clock_gate.sv
TOP_SDC := constraints/crewel_scu_func.sdc constraints/crewel_scu_shift.sdc
TOP_CONFIG := flow/crewel_scu/config.mk
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/crewel_scu/base
TOP_NETLIST := $(TOP_BUILD)/synth/crewel_scu.v

# PARTITION VIEWS
# Until the partition is routed, the top is built on views of its placed
# database, written one corner a session and without the port drivers of the
# partition's constraints, which would otherwise count into every arc.
PARTITION_VIEW_DIR ?= build/scu_partition/views/placed
PARTITION_LEF := $(PARTITION_VIEW_DIR)/scu_partition.lef
PARTITION_SLOW_LIB := $(PARTITION_VIEW_DIR)/scu_partition_SS.lib
PLACED_VIEWS := build/scu_partition/views/placed
PLACED_VIEW_FILES := $(addprefix $(PLACED_VIEWS)/scu_partition,.lef _SS.lib _TT.lib _FF.lib)

$(PLACED_VIEW_FILES) &: $(PARTITION_RESULTS)/3_place.odb flow/crewel_scu/partition_views.tcl $(PARTITION_SDC)
	mkdir -p $(PLACED_VIEWS)
	grep -v set_driving_cell constraints/scu_partition_ports.sdc > $(PLACED_VIEWS)/ports.sdc
	sed 's#constraints/scu_partition_ports.sdc#$(PLACED_VIEWS)/ports.sdc#' constraints/scu_partition_func.sdc \
		> $(PLACED_VIEWS)/func.sdc
	for corner in SS TT FF; do \
		VIEW_CORNER=$$corner VIEW_SDC=$(CURDIR)/$(PLACED_VIEWS)/func.sdc VIEW_DIR=$(CURDIR)/$(PLACED_VIEWS) \
			$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/crewel_scu/partition_views.tcl \
			RUN_LOG_NAME_STEM=placed_views_$$corner > $(PLACED_VIEWS)/views_$$corner.log 2>&1 \
			|| { tail -20 $(PLACED_VIEWS)/views_$$corner.log; exit 1; }; \
	done

placed-partition-views: $(PLACED_VIEW_FILES)

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
	PROJECT_ROOT=$(CURDIR) TOP_NETLIST=$(CURDIR)/$(TOP_NETLIST) \
	PARTITION_LEF=$(CURDIR)/$(PARTITION_LEF) PARTITION_LIB=$(CURDIR)/$(PARTITION_SLOW_LIB) \
	OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(NUM_CORES)

# SYNTHESIS
# The partitions and the monitor stay black boxes, timed by their slow views.
$(TOP_BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(SYNTHESIS_SCRIPT) tools/synth_views.tcl $(TOP_SDC) $(PARTITION_SLOW_LIB) \
		ip/tv_monitor/tv_monitor_SS.lib -- "$(SYNTHESIS_VERSION)" "$(NUM_CORES)"

$(TOP_NETLIST): $(TOP_BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	$(SYNTHESIS_EXE) tools/synth_views.tcl crewel_scu $(@D) constraints/crewel_scu_func.sdc $(NUM_CORES) \
		"$(PARTITION_SLOW_LIB) ip/tv_monitor/tv_monitor_SS.lib" $(TOP_RTL) > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; false; }

synth-top: $(TOP_NETLIST)
	@grep -E "^(cells|registers|area|worst slack)" $(TOP_BUILD)/synth/synth.log

# FLOORPLAN
# Outline, partitions, monitor and keep-out, pins, taps, grid and the swap to scan flops.
$(TOP_BUILD)/floorplan/inputs.sha: $(TOP_NETLIST) FORCE
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(PARTITION_LEF) \
		flow/crewel_scu/floorplan.tcl flow/crewel_scu/pdn.tcl flow/common/scan_swap.tcl \
		-- "$(ROUTER_VERSION)" "$(NUM_CORES)"

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan/inputs.sha
	$(TOP_FLOW) do-yosys do-1_synth do-floorplan

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

# PLACEMENT
$(TOP_BUILD)/place/inputs.sha: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) \
		flow/crewel_scu/regions.tcl flow/crewel_scu/scan_stitch.tcl flow/crewel_scu/repair_place.tcl \
		-- "$(ROUTER_VERSION)" "$(NUM_CORES)"

# One round of timing repair follows detailed placement, and the clock tree
# starts from its result.
$(TOP_RESULTS)/3_place.odb: $(TOP_BUILD)/place/inputs.sha
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
		do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $@

$(TOP_BUILD)/place/crewel_scu.def $(TOP_BUILD)/place/timing.rpt &: $(TOP_RESULTS)/3_place.odb \
		flow/crewel_scu/placed_report.tcl constraints/crewel_scu_func.sdc
	mkdir -p $(@D)
	REPORT_DIR=$(CURDIR)/$(@D) $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/crewel_scu/placed_report.tcl \
		RUN_LOG_NAME_STEM=placed_report > $(@D)/placed_report.log 2>&1 \
		|| { tail -40 $(@D)/placed_report.log; false; }

# The picture is drawn by OpenROAD itself, which reads the placed DEF.
TOP_IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PARTITION_LEF) ip/tv_monitor/tv_monitor.lef

doc/images/crewel_scu_place.png: $(TOP_BUILD)/place/crewel_scu.def flow/crewel_scu/image.tcl
	mkdir -p $(@D)
	rm -f $@
	IMAGE_LEFS="$(TOP_IMAGE_LEFS)" IMAGE_DEF=$< IMAGE_FILE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/crewel_scu/image.tcl > $(TOP_BUILD)/place/image.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/place/image.log; false; }
	test -s $@

place-top: $(TOP_BUILD)/place/crewel_scu.def doc/images/crewel_scu_place.png
	@sed -n '/^PLACED/,/^$$/p' $(TOP_BUILD)/place/timing.rpt

# FLOORPLAN CHECK
# Holds the placed partition and top, and the flow's settings, to the floorplan and scan targets.
FLOORPLAN_LEFS = $(PARTITION_LEF) ip/tv_monitor/tv_monitor.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(addprefix --lef ,$(FLOORPLAN_LEFS)) \
	--partition-def $(PARTITION_BUILD)/place/scu_partition.def --partition-config flow/scu_partition/config.mk \
	--top-def $(TOP_BUILD)/place/crewel_scu.def --top-config $(TOP_CONFIG)

check-floorplan: $(TOP_BUILD)/place/crewel_scu.def $(PARTITION_BUILD)/place/scu_partition.def
	$(FLOORPLAN_CHECK)

ci-floorplan-check: check-floorplan check-floorplan-bad

# The check must fail on a top whose monitor has moved into the west column, with a cell in
# its keep-out, a partition of the lower row placed R0, a stream pin on the wrong edge and
# a broken chain, and on an input that is missing.
FLOORPLAN_BAD_FAILURES = "FAIL partitions 0-3 R0" "FAIL monitor centre" "FAIL monitor keep-out" \
	"FAIL pins" "FAIL top scan"

check-floorplan-bad:
	@mkdir -p $(TOP_BUILD)
	@! python3 scripts/check_floorplan.py --top-def tests/cases/floorplan_bad_top.def --top-config $(TOP_CONFIG) \
		--lef tests/cases/floorplan_bad.lef --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		> $(TOP_BUILD)/check_floorplan_bad.log
	@for failure in $(FLOORPLAN_BAD_FAILURES); do \
		grep -q "^$$failure" $(TOP_BUILD)/check_floorplan_bad.log || { echo "not caught: $$failure"; exit 1; }; \
	done
	@! python3 scripts/check_floorplan.py --top-def tests/cases/missing.def --top-config $(TOP_CONFIG) \
		> $(TOP_BUILD)/check_floorplan_missing.log
	@grep -q "^FAIL DEF tests/cases/missing.def is missing" $(TOP_BUILD)/check_floorplan_missing.log
	@echo "check_floorplan.py caught the bad floorplan and the missing input"

# BUMP FEED POINTS
# Sign-off's supply sources, generated from the M9 straps of the layout.
flow/crewel_scu/bump_sources.toml: $(TOP_BUILD)/place/crewel_scu.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< > $@.tmp
	mv $@.tmp $@

bump-sources: flow/crewel_scu/bump_sources.toml
