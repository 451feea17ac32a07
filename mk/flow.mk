.PHONY: synth-partition floorplan-partition ci-partition placement-checks-bad place-partition

STAMP := python3 flow/common/stamp.py
PARTITION_BUILD := build/scu_partition
PARTITION_RTL ?= $(addprefix rtl/,scu_partition.sv scu_in_port.sv scu_slot_alloc.sv scu_xbar.sv \
	scu_ring_write.sv scu_wave_builder.sv scu_readout.sv scu_sram.sv scu_clock_gate.sv scu_sync.sv)
PARTITION_SDC := constraints/scu_partition_func.sdc constraints/scu_partition_shift.sdc constraints/scu_partition_ports.sdc
PARTITION_CONFIG := flow/scu_partition/config.mk
PARTITION_RESULTS := $(PARTITION_BUILD)/orfs/results/asap7/scu_partition/base
PARTITION_NETLIST := $(PARTITION_BUILD)/synth/scu_partition.v
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SYNTHESIS AND PLACEMENT THREADS
# Fixed like the layout's below, so that the same checkout gives the same
# database whatever NUM_CORES the machine sets.
PARTITION_PLACE_CORES := 4

PARTITION_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(PARTITION_CONFIG) WORK_HOME=$(CURDIR)/$(PARTITION_BUILD)/orfs \
	PROJECT_ROOT=$(CURDIR) PARTITION_NETLIST=$(CURDIR)/$(PARTITION_NETLIST) \
	OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(PARTITION_PLACE_CORES)

# SYNTHESIS
$(PARTITION_BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(PARTITION_RTL) rtl/scu_config.svh $(SYNTHESIS_SCRIPT) $(PARTITION_SDC) -- "$(SYNTHESIS_VERSION)" "$(PARTITION_PLACE_CORES)"

$(PARTITION_NETLIST): $(PARTITION_BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	$(call synthesize,scu_partition,$(@D),constraints/scu_partition_func.sdc,$(PARTITION_RTL),$(PARTITION_PLACE_CORES))

$(PARTITION_BUILD)/synth/cells_by_unit.txt: $(PARTITION_NETLIST) flow/common/cells_by_unit.py
	python3 flow/common/cells_by_unit.py $< $(PLATFORM_LIBS) > $@

synth-partition: $(PARTITION_NETLIST) $(PARTITION_BUILD)/synth/cells_by_unit.txt
	@cat $(PARTITION_BUILD)/synth/cells_by_unit.txt

# FLOORPLAN
# Outline, pins, banks, taps, grid and the swap to scan flops.
$(PARTITION_BUILD)/floorplan/inputs.sha: $(PARTITION_NETLIST) FORCE
	@$(STAMP) $@ $(PARTITION_NETLIST) $(PARTITION_SDC) $(PARTITION_CONFIG) \
		flow/scu_partition/pins.tcl flow/scu_partition/macros.tcl flow/scu_partition/pdn.tcl \
		flow/common/scan_swap.tcl flow/common/spares.tcl flow/common/spares.mk -- "$(ROUTER_VERSION)" "$(PARTITION_PLACE_CORES)"

$(PARTITION_RESULTS)/2_floorplan.odb: $(PARTITION_BUILD)/floorplan/inputs.sha
	$(PARTITION_FLOW) do-yosys do-1_synth do-floorplan

floorplan-partition: $(PARTITION_RESULTS)/2_floorplan.odb

# GLOBAL PLACEMENT
# The scan chains are stitched by place right after it.
$(PARTITION_BUILD)/globalplace/inputs.sha: $(PARTITION_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(PARTITION_RESULTS)/2_floorplan.odb $(PARTITION_RESULTS)/2_floorplan.sdc \
		$(PARTITION_CONFIG) flow/common/scan_stitch.tcl -- "$(ROUTER_VERSION)" "$(PARTITION_PLACE_CORES)"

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

# The same checks must fail with a clock that reaches no register: the func
# constraints with the clock made virtual leave every register but the
# spares, whose clocks are tied, unclocked.
PARTITION_CHECK_BAD := $(PARTITION_BUILD)/ci/bad

placement-checks-bad: $(PARTITION_RESULTS)/3_3_place_gp.odb flow/common/placement_checks.tcl
	mkdir -p $(PARTITION_CHECK_BAD)
	sed 's/^\(create_clock -name clk -period [0-9.]*\) \[get_ports clk\]$$/\1/' constraints/scu_partition_func.sdc \
		> $(PARTITION_CHECK_BAD)/virtual_clock.sdc
	! cmp -s constraints/scu_partition_func.sdc $(PARTITION_CHECK_BAD)/virtual_clock.sdc
	! CHECK_DESIGN=3_3_place_gp.odb CHECK_DIR=$(CURDIR)/$(PARTITION_CHECK_BAD) CHECK_MODE=func \
		CHECK_SDC=$(PARTITION_CHECK_BAD)/virtual_clock.sdc $(PARTITION_FLOW) run \
		RUN_SCRIPT=$(CURDIR)/flow/common/placement_checks.tcl RUN_LOG_NAME_STEM=ci_bad > $(PARTITION_CHECK_BAD)/checks.log 2>&1
	grep "^CHECK FAIL constraint gaps in func mode" $(PARTITION_CHECK_BAD)/checks.log
	grep "unclocked register" $(PARTITION_CHECK_BAD)/check_setup_virtual_clock.txt
	@echo "the placement checks failed the constraints whose clock reaches no register"

# DETAILED PLACEMENT
$(PARTITION_BUILD)/place/inputs.sha: $(PARTITION_RESULTS)/3_3_place_gp.odb FORCE
	@$(STAMP) $@ $(PARTITION_RESULTS)/3_3_place_gp.odb $(PARTITION_CONFIG) -- "$(ROUTER_VERSION)" "$(PARTITION_PLACE_CORES)"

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

.PHONY: cts-partition route-partition gds-partition views-partition signoff-partition

# LAYOUT THREADS
# Detailed routing and repair depend on the thread count, so the stages from
# the clock tree on run with a fixed one and the database repeats.
PARTITION_LAYOUT_CORES := 8
PARTITION_LAYOUT_FLOW = $(PARTITION_FLOW) NUM_CORES=$(PARTITION_LAYOUT_CORES)

# Timing summary of a stage: $(call partition_report,STAGE,DESIGN,SDC,PARASITICS,FILE)
partition_report = REPORT_STAGE=$(1) REPORT_DESIGN=$(2) REPORT_SDC=$(3) REPORT_PARASITICS=$(4) \
	REPORT_FILE=$(CURDIR)/$(5) $(PARTITION_LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scu_partition/timing_report.tcl \
	RUN_LOG_NAME_STEM=report_$(1) > $(5:.rpt=.log) 2>&1 || { tail -30 $(5:.rpt=.log); false; }

# CLOCK TREE
# Register tree, chains stitched again by clock leaf, scan enable tree, port
# budgets against the tree, the banks hung on it, then setup and hold repair.
$(PARTITION_BUILD)/cts/inputs.sha: $(PARTITION_RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $(PARTITION_RESULTS)/3_place.odb $(PARTITION_CONFIG) $(PARTITION_SDC) \
		flow/scu_partition/cts_prepare.tcl flow/scu_partition/cts_finish.tcl flow/scu_partition/scan_restitch.tcl \
		flow/common/clock_gate_copies.tcl \
		flow/common/scan_enable_tree.tcl flow/common/place_groups.tcl \
		-- "$(ROUTER_VERSION)" "$(PARTITION_LAYOUT_CORES)"

$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_BUILD)/cts/inputs.sha
	$(PARTITION_LAYOUT_FLOW) do-4_1_cts do-4_cts

$(PARTITION_BUILD)/cts/timing.rpt: $(PARTITION_RESULTS)/4_cts.odb flow/scu_partition/timing_report.tcl
	$(call partition_report,CTS,4_cts,4_cts.sdc,placement,$@)

cts-partition: $(PARTITION_BUILD)/cts/timing.rpt
	@head -4 $<

# GLOBAL ROUTE
$(PARTITION_BUILD)/grt/inputs.sha: $(PARTITION_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(PARTITION_RESULTS)/4_cts.odb $(PARTITION_RESULTS)/4_cts.sdc $(PARTITION_CONFIG) \
		flow/scu_partition/global_route.tcl flow/scu_partition/global_route_finish.tcl -- "$(ROUTER_VERSION)" "$(PARTITION_LAYOUT_CORES)"

$(PARTITION_RESULTS)/5_1_grt.odb: $(PARTITION_BUILD)/grt/inputs.sha
	$(PARTITION_LAYOUT_FLOW) do-5_1_grt

$(PARTITION_BUILD)/grt/timing.rpt: $(PARTITION_RESULTS)/5_1_grt.odb flow/scu_partition/timing_report.tcl
	$(call partition_report,GRT,5_1_grt,5_1_grt.sdc,global_routing,$@)

grt-partition: $(PARTITION_BUILD)/grt/timing.rpt
	@head -4 $<

# DETAILED ROUTE
# Antenna repair, then fill cells in every free site.
$(PARTITION_BUILD)/route/inputs.sha: $(PARTITION_RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(PARTITION_RESULTS)/5_1_grt.odb $(PARTITION_RESULTS)/5_1_grt.sdc $(PARTITION_CONFIG) \
		-- "$(ROUTER_VERSION)" "$(PARTITION_LAYOUT_CORES)"

$(PARTITION_RESULTS)/5_route.odb: $(PARTITION_BUILD)/route/inputs.sha
	$(PARTITION_LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route-partition: $(PARTITION_BUILD)/grt/timing.rpt $(PARTITION_RESULTS)/5_route.odb
	@head -4 $<
	@grep -h "violations\|Total wire length" $(PARTITION_BUILD)/orfs/logs/asap7/scu_partition/base/5_2_route.log | tail -3

# FINAL DATABASE AND GDS
PARTITION_FINAL := $(PARTITION_BUILD)/final

$(PARTITION_BUILD)/finish/inputs.sha: $(PARTITION_RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(PARTITION_RESULTS)/5_route.odb $(PARTITION_RESULTS)/5_route.sdc $(PARTITION_CONFIG) \
		-- "$(ROUTER_VERSION)" "$(PARTITION_LAYOUT_CORES)"

$(PARTITION_FINAL)/scu_partition.def $(PARTITION_FINAL)/scu_partition.gds &: $(PARTITION_BUILD)/finish/inputs.sha
	$(PARTITION_LAYOUT_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(@D)
	cp $(PARTITION_RESULTS)/6_final.def $(@D)/scu_partition.def
	cp $(PARTITION_RESULTS)/6_final.gds $(@D)/scu_partition.gds

$(PARTITION_FINAL)/timing.rpt: $(PARTITION_FINAL)/scu_partition.def flow/scu_partition/timing_report.tcl
	$(call partition_report,FINAL,6_final,6_final.sdc,$(CURDIR)/$(PARTITION_RESULTS)/6_final.spef,$@)

doc/images/scu_partition.png: $(PARTITION_FINAL)/scu_partition.def flow/scu_partition/layout_image.tcl
	IMAGE_DEF=$(CURDIR)/$< IMAGE_FILE=$(CURDIR)/$@ $(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scu_partition/layout_image.tcl \
		RUN_LOG_NAME_STEM=final_image OPENROAD_EXE=$(shell command -v openroad) QT_QPA_PLATFORM=offscreen > $(PARTITION_FINAL)/image.log 2>&1 \
		|| { tail -20 $(PARTITION_FINAL)/image.log; false; }

gds-partition: $(PARTITION_FINAL)/timing.rpt doc/images/scu_partition.png
	@head -4 $<

# VIEWS FOR THE TOP
# One corner a session, with constraints that leave out the port drivers,
# which write_timing_model would count into every arc.
PARTITION_VIEWS_DIR := $(PARTITION_BUILD)/views
PARTITION_VIEW_FILES := $(addprefix $(PARTITION_VIEWS_DIR)/scu_partition,.lef _SS.lib _TT.lib _FF.lib .gds)

$(PARTITION_BUILD)/views/inputs.sha: $(PARTITION_FINAL)/scu_partition.gds FORCE
	@$(STAMP) $@ $(PARTITION_FINAL)/scu_partition.gds $(PARTITION_FINAL)/scu_partition.def $(PARTITION_SDC) \
		flow/scu_partition/views.tcl -- "$(ROUTER_VERSION)"

$(PARTITION_VIEW_FILES) &: $(PARTITION_BUILD)/views/inputs.sha
	mkdir -p $(PARTITION_VIEWS_DIR)/constraints
	grep -v set_driving_cell constraints/scu_partition_ports.sdc > $(PARTITION_VIEWS_DIR)/constraints/ports.sdc
	sed 's#constraints/scu_partition_ports.sdc#$(PARTITION_VIEWS_DIR)/constraints/ports.sdc#' constraints/scu_partition_func.sdc \
		> $(PARTITION_VIEWS_DIR)/constraints/func.sdc
	for corner in SS TT FF; do \
		VIEW_CORNER=$$corner VIEW_SDC=$(CURDIR)/$(PARTITION_VIEWS_DIR)/constraints/func.sdc VIEW_DIR=$(CURDIR)/$(PARTITION_VIEWS_DIR) \
			$(PARTITION_LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scu_partition/views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner > $(PARTITION_VIEWS_DIR)/views_$$corner.log 2>&1 \
			|| { tail -20 $(PARTITION_VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(PARTITION_FINAL)/scu_partition.gds $(PARTITION_VIEWS_DIR)/scu_partition.gds
	cmp $(PARTITION_FINAL)/scu_partition.gds $(PARTITION_VIEWS_DIR)/scu_partition.gds

views-partition: $(PARTITION_VIEW_FILES)

# SIGN-OFF
# The whole run takes up to 20 minutes and much memory: one at a time. A run
# that fails keeps its report for reading, and the target fails until the
# run's verdict is a pass.
PARTITION_SIGNOFF := build/signoff/scu_partition
# Flags of both sign-off runs: --record writes the figures to runs/signoff.csv,
# --release applies the release bars.
SIGNOFF_FLAGS ?=
PARTITION_SIGNOFF_INPUTS = $(PARTITION_NETLIST) $(PARTITION_FINAL)/scu_partition.def $(PARTITION_FINAL)/scu_partition.gds \
	signoff/scu_partition.toml signoff/scu_partition.limits.toml signoff/scu_partition.budget.toml tb/pending \
	designs/scu_partition.json $(PARTITION_SDC) $(sort $(wildcard rtl/*.sv rtl/*.svh tb/*.sv ip/*/*.sv ip/*/*.lef ip/*/*.lib tests/cases/*))

$(PARTITION_BUILD)/signoff/inputs.sha: $(PARTITION_FINAL)/scu_partition.gds FORCE
	@$(STAMP) $@ $(PARTITION_SIGNOFF_INPUTS) -- "$(shell signoff --version 2>/dev/null)"

$(PARTITION_SIGNOFF)/report.json: $(PARTITION_BUILD)/signoff/inputs.sha
	signoff run signoff/scu_partition.toml -j $(PARTITION_LAYOUT_CORES) $(SIGNOFF_FLAGS) --out $(PARTITION_SIGNOFF) > $(PARTITION_BUILD)/signoff/signoff.log 2>&1 \
		|| test -s $@

signoff-partition: $(PARTITION_SIGNOFF)/report.json
	@tail -40 $(PARTITION_BUILD)/signoff/signoff.log
	@tail -1 $(PARTITION_BUILD)/signoff/signoff.log | grep -q "^SIGNOFF PASS"
