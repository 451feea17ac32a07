.PHONY: placed-partition-views synth-top floorplan-top place-top check-floorplan check-floorplan-bad ci-floorplan-check ports-reference bump-sources

TOP_BUILD := build/crewel_scu
TOP_RTL := rtl/crewel_scu.sv rtl/scu_retire.sv rtl/scu_merge.sv rtl/scu_alarm.sv rtl/scu_ring_node.sv \
	rtl/scu_mon_if.sv rtl/scu_sync.sv rtl/scu_clock_gate.sv
TOP_SDC := constraints/crewel_scu_func.sdc constraints/crewel_scu_shift.sdc
TOP_CONFIG := flow/crewel_scu/config.mk
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/crewel_scu/base
TOP_NETLIST := $(TOP_BUILD)/synth/crewel_scu.v

# PARTITION VIEWS
# The top is built on the routed partition's abstract, timing views and GDS,
# which views-partition writes. They are read here as inputs and not made,
# so that no top target starts the partition's own flow. CI routes no
# partition and builds the top on views of the placed one
# (PARTITION_VIEW_DIR=$(PLACED_VIEWS)), written one corner a session and
# without the port drivers of the partition's constraints, which would
# otherwise count into every arc.
PARTITION_VIEW_DIR ?= $(PARTITION_VIEWS_DIR)
PARTITION_LEF := $(PARTITION_VIEW_DIR)/scu_partition.lef
PARTITION_SLOW_LIB := $(PARTITION_VIEW_DIR)/scu_partition_SS.lib
PARTITION_FAST_LIB := $(PARTITION_VIEW_DIR)/scu_partition_FF.lib
PARTITION_GDS := $(PARTITION_VIEW_DIR)/scu_partition.gds
MONITOR_VIEWS := ip/tv_monitor/tv_monitor.lef $(addprefix ip/tv_monitor/tv_monitor_,SS.lib TT.lib FF.lib)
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

# SYNTHESIS AND PLACEMENT THREADS
# Fixed like the layout's below, so that the same checkout gives the same
# database whatever NUM_CORES the machine sets.
TOP_PLACE_CORES := 8

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
	PROJECT_ROOT=$(CURDIR) TOP_NETLIST=$(CURDIR)/$(TOP_NETLIST) \
	PARTITION_VIEW_DIR=$(CURDIR)/$(PARTITION_VIEW_DIR) OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(TOP_PLACE_CORES)

# SYNTHESIS
# The partitions and the monitor stay black boxes, timed by their slow views.
$(TOP_BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(SYNTHESIS_SCRIPT) tools/synth_views.tcl $(TOP_SDC) $(PARTITION_SLOW_LIB) \
		ip/tv_monitor/tv_monitor_SS.lib -- "$(SYNTHESIS_VERSION)" "$(TOP_PLACE_CORES)"

$(TOP_NETLIST): $(TOP_BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	$(SYNTHESIS_EXE) tools/synth_views.tcl crewel_scu $(@D) constraints/crewel_scu_func.sdc $(TOP_PLACE_CORES) \
		"$(PARTITION_SLOW_LIB) ip/tv_monitor/tv_monitor_SS.lib" $(TOP_RTL) > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; false; }

synth-top: $(TOP_NETLIST)
	@grep -E "^(cells|registers|area|worst slack)" $(TOP_BUILD)/synth/synth.log

# FLOORPLAN
# Outline, partitions, monitor and keep-out, pins, taps, grid and the swap to scan flops.
$(TOP_BUILD)/floorplan/inputs.sha: $(TOP_NETLIST) FORCE
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(PARTITION_LEF) \
		flow/crewel_scu/floorplan.tcl flow/crewel_scu/pdn.tcl flow/crewel_scu/pdn_finish.tcl flow/common/scan_swap.tcl \
		flow/common/spares.tcl flow/common/spares.mk \
		-- "$(ROUTER_VERSION)" "$(TOP_PLACE_CORES)"

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan/inputs.sha
	$(TOP_FLOW) do-yosys do-1_synth do-floorplan

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

# PLACEMENT
$(TOP_BUILD)/place/inputs.sha: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) \
		$(PARTITION_FAST_LIB) flow/crewel_scu/spine_chains.tcl flow/crewel_scu/regions.tcl flow/crewel_scu/global_place_finish.tcl \
		flow/crewel_scu/scan_stitch.tcl flow/crewel_scu/repair_place.tcl \
		-- "$(ROUTER_VERSION)" "$(TOP_PLACE_CORES)"

# One round of setup repair follows detailed placement, and the clock tree
# starts from its result.
$(TOP_RESULTS)/3_place.odb: $(TOP_BUILD)/place/inputs.sha
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
		do-3_5_place_dp do-3_place.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/crewel_scu/repair_place.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing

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

.PHONY: cts-top grt-top route-top gds-top signoff-top

# LAYOUT THREADS
# Detailed routing and repair depend on the thread count, so the stages from
# the clock tree on run with a fixed one and the database repeats.
TOP_LAYOUT_CORES := 6
TOP_LAYOUT_FLOW = $(TOP_FLOW) NUM_CORES=$(TOP_LAYOUT_CORES)

# Timing summary of a stage: $(call top_report,STAGE,DESIGN,PARASITICS,FILE)
top_report = REPORT_STAGE=$(1) REPORT_DESIGN=$(2) REPORT_PARASITICS=$(3) REPORT_FILE=$(CURDIR)/$(4) \
	$(TOP_LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/crewel_scu/timing_report.tcl RUN_LOG_NAME_STEM=report_$(1) \
	> $(4:.rpt=.log) 2>&1 || { tail -30 $(4:.rpt=.log); false; }

# CLOCK TREE
# Copies of the clock gates, the tree with the partitions balanced by their
# views, the scan enable tree, then the port budgets against the tree and
# setup and hold repair.
$(TOP_BUILD)/cts/inputs.sha: $(TOP_RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_CONFIG) $(TOP_SDC) \
		$(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB) flow/crewel_scu/cts_prepare.tcl flow/crewel_scu/cts_finish.tcl \
		flow/common/clock_gate_copies.tcl flow/common/scan_enable_tree.tcl flow/common/place_groups.tcl flow/crewel_scu/scan_restitch.tcl \
		-- "$(ROUTER_VERSION)" "$(TOP_LAYOUT_CORES)"

$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/cts/inputs.sha
	$(TOP_LAYOUT_FLOW) do-4_1_cts do-4_cts

$(TOP_BUILD)/cts/timing.rpt: $(TOP_RESULTS)/4_cts.odb flow/crewel_scu/timing_report.tcl
	$(call top_report,CTS,4_cts,placement,$@)

cts-top: $(TOP_BUILD)/cts/timing.rpt
	@sed -n '1,/^$$/p' $<

# GLOBAL ROUTE
$(TOP_BUILD)/grt/inputs.sha: $(TOP_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_CONFIG) flow/crewel_scu/global_route.tcl \
		flow/crewel_scu/global_route_finish.tcl \
		-- "$(ROUTER_VERSION)" "$(TOP_LAYOUT_CORES)" "$(SCU_GLOBAL_ROUTE_REPAIR_OPTIONS)"

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_BUILD)/grt/inputs.sha
	$(TOP_LAYOUT_FLOW) do-5_1_grt

$(TOP_BUILD)/grt/timing.rpt: $(TOP_RESULTS)/5_1_grt.odb flow/crewel_scu/timing_report.tcl
	$(call top_report,GRT,5_1_grt,global_routing,$@)

grt-top: $(TOP_BUILD)/grt/timing.rpt
	@sed -n '1,/^$$/p' $<

# DETAILED ROUTE
# Antenna repair and timing repair on the routed design, then fill cells in
# every free site.
$(TOP_BUILD)/route/inputs.sha: $(TOP_RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_CONFIG) tools/route_finish.tcl \
		-- "$(ROUTER_VERSION)" "$(TOP_LAYOUT_CORES)"

$(TOP_RESULTS)/5_route.odb: $(TOP_BUILD)/route/inputs.sha
	$(TOP_LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route-top: $(TOP_BUILD)/grt/timing.rpt $(TOP_RESULTS)/5_route.odb
	@sed -n '1,/^$$/p' $<
	@grep -h "violations\|Total wire length" $(TOP_BUILD)/orfs/logs/asap7/crewel_scu/base/5_2_route.log | tail -3

# FINAL DATABASE AND GDS
# The GDS holds the partitions' own GDS; the register files and the monitor
# stay empty cells.
TOP_FINAL := $(TOP_BUILD)/final

$(TOP_BUILD)/finish/inputs.sha: $(TOP_RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_CONFIG) $(PARTITION_GDS) \
		-- "$(ROUTER_VERSION)" "$(TOP_LAYOUT_CORES)"

$(TOP_FINAL)/crewel_scu.def $(TOP_FINAL)/crewel_scu.gds &: $(TOP_BUILD)/finish/inputs.sha
	$(TOP_LAYOUT_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $(@D)/crewel_scu.def
	cp $(TOP_RESULTS)/6_final.gds $(@D)/crewel_scu.gds

$(TOP_FINAL)/timing.rpt: $(TOP_FINAL)/crewel_scu.def flow/crewel_scu/timing_report.tcl
	$(call top_report,FINAL,6_final,$(CURDIR)/$(TOP_RESULTS)/6_final.spef,$@)

# The routed picture shows cells, partitions and monitor with the spine's
# wires, without the supply; the small one is for the README.
doc/images/crewel_scu.png doc/images/crewel_scu_small.png &: $(TOP_FINAL)/crewel_scu.def flow/crewel_scu/image.tcl
	mkdir -p $(@D)
	rm -f doc/images/crewel_scu.png doc/images/crewel_scu_small.png
	IMAGE_LEFS="$(TOP_IMAGE_LEFS)" IMAGE_DEF=$< QT_QPA_PLATFORM=offscreen \
		IMAGE_FILE=$(CURDIR)/doc/images/crewel_scu.png IMAGE_SMALL_FILE=$(CURDIR)/doc/images/crewel_scu_small.png \
		openroad -exit -no_splash flow/crewel_scu/image.tcl > $(TOP_FINAL)/image.log 2>&1 \
		|| { tail -20 $(TOP_FINAL)/image.log; false; }
	test -s doc/images/crewel_scu.png -a -s doc/images/crewel_scu_small.png

gds-top: $(TOP_FINAL)/timing.rpt doc/images/crewel_scu.png
	@sed -n '1,/^$$/p' $<

# SIGN-OFF
# The whole run takes long and much memory: one at a time on the machine.
TOP_SIGNOFF := build/signoff/crewel_scu
TOP_SIGNOFF_INPUTS = $(TOP_NETLIST) $(TOP_FINAL)/crewel_scu.def $(TOP_FINAL)/crewel_scu.gds \
	signoff/crewel_scu.toml signoff/crewel_scu.limits.toml flow/crewel_scu/bump_sources.toml designs/crewel_scu.json tb/pending \
	$(TOP_SDC) $(MONITOR_VIEWS) $(PARTITION_LEF) $(PARTITION_GDS) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB) \
	$(PARTITION_VIEW_DIR)/scu_partition_TT.lib $(sort $(wildcard rtl/*.sv rtl/*.svh tb/*.sv ip/*/*.sv tests/cases/*))

$(TOP_BUILD)/signoff/inputs.sha: $(TOP_FINAL)/crewel_scu.gds FORCE
	@$(STAMP) $@ $(TOP_SIGNOFF_INPUTS) -- "$(shell signoff --version 2>/dev/null)"

# Sign-off's threads change no figure, only its time.
TOP_SIGNOFF_CORES := 10

$(TOP_SIGNOFF)/report.json: $(TOP_BUILD)/signoff/inputs.sha
	signoff run signoff/crewel_scu.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF) > $(TOP_BUILD)/signoff/signoff.log 2>&1 \
		|| { tail -40 $(TOP_BUILD)/signoff/signoff.log; false; }

signoff-top: $(TOP_SIGNOFF)/report.json
	@tail -40 $(TOP_BUILD)/signoff/signoff.log

# DROP-IN PORTS
# The top must keep release 1.2's outline, ports, pin shapes, places and
# order. The reference is regenerated only from release 1.2's own build,
# which this checkout can no longer make: in a clone at e1697cc, run
# make gds-eco, then here
#   make ports-reference RELEASE_1_2_BUILD=CLONE/build
PORTS_REFERENCE := tests/cases/release_1_2_ports.tsv
RELEASE_1_2_BUILD ?= release_1_2_build_not_given

ports-reference:
	python3 scripts/port_table.py $(RELEASE_1_2_BUILD)/eco/r2/final/crewel_scu.def -o $(PORTS_REFERENCE) \
		--comment "Generated by scripts/port_table.py from release 1.2's (commit e1697cc) final top DEF with make ports-reference"

# FLOORPLAN CHECK
# Holds the placed partition and top, and the flow's settings, to the floorplan and scan targets.
FLOORPLAN_LEFS = $(PARTITION_LEF) ip/tv_monitor/tv_monitor.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(addprefix --lef ,$(FLOORPLAN_LEFS)) \
	--partition-def $(PARTITION_BUILD)/place/scu_partition.def --partition-config flow/scu_partition/config.mk \
	--top-def $(TOP_BUILD)/place/crewel_scu.def --top-config $(TOP_CONFIG) --ports-reference $(PORTS_REFERENCE)

check-floorplan: $(TOP_BUILD)/place/crewel_scu.def $(PARTITION_BUILD)/place/scu_partition.def $(PORTS_REFERENCE)
	$(FLOORPLAN_CHECK)

ci-floorplan-check: check-floorplan check-floorplan-bad

# The check must fail on a top whose monitor has moved into the west column, with a cell in
# its keep-out, a partition of the lower row placed R0, a stream pin on the wrong edge and
# a broken chain, and on an input that is missing.
FLOORPLAN_BAD_FAILURES = "FAIL partitions 0-3 R0" "FAIL monitor centre" "FAIL monitor keep-out" \
	"FAIL pins" "FAIL top scan"

# A trimmed copy of release 1.2's final top must match its own port table,
# and fail it with one pin moved and with two pins swapped in order.
DROPIN_BAD_CASES = moved_pin:"location 1" swapped_pins:"order 2"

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
	@python3 scripts/port_table.py tests/cases/dropin_top.def -o $(TOP_BUILD)/dropin_ports.tsv
	@python3 scripts/check_floorplan.py --top-def tests/cases/dropin_top.def --ports-reference $(TOP_BUILD)/dropin_ports.tsv \
		> $(TOP_BUILD)/check_dropin_good.log
	@grep -q "^PASS drop-in" $(TOP_BUILD)/check_dropin_good.log
	@! python3 scripts/check_floorplan.py --top-def tests/cases/dropin_top.def --ports-reference tests/cases/missing.tsv \
		> $(TOP_BUILD)/check_dropin_missing.log
	@grep -q "^FAIL drop-in: port table tests/cases/missing.tsv is missing" $(TOP_BUILD)/check_dropin_missing.log
	@for case in $(DROPIN_BAD_CASES); do \
		! python3 scripts/check_floorplan.py --top-def tests/cases/dropin_$${case%%:*}.def \
			--ports-reference $(TOP_BUILD)/dropin_ports.tsv > $(TOP_BUILD)/check_dropin_bad.log \
		&& grep -q "^FAIL drop-in .*differences by kind: $${case#*:};" $(TOP_BUILD)/check_dropin_bad.log \
		|| { echo "not caught: $$case"; cat $(TOP_BUILD)/check_dropin_bad.log; exit 1; }; \
	done
	@echo "check_floorplan.py caught the moved pin, the swapped pins and the missing reference"
	@sed '/^DIEAREA/d' tests/cases/dropin_top.def > $(TOP_BUILD)/dropin_no_die.def
	@sed '/^PINS/,/^END PINS/d' tests/cases/dropin_top.def > $(TOP_BUILD)/dropin_no_pins.def
	@sed '0,/+ LAYER M5 (/s//+ LAYER M5 (( /' tests/cases/dropin_top.def > $(TOP_BUILD)/dropin_unparsed.def
	@for case in no_die:"has no DIEAREA" no_pins:"has no PINS section" unparsed:"cannot parse the LAYER shape"; do \
		! python3 scripts/port_table.py $(TOP_BUILD)/dropin_$${case%%:*}.def 2> $(TOP_BUILD)/port_table_bad.log \
		&& grep -q "$${case#*:}" $(TOP_BUILD)/port_table_bad.log \
		|| { echo "not caught: $$case"; cat $(TOP_BUILD)/port_table_bad.log; exit 1; }; \
	done
	@echo "port_table.py failed on a DEF without DIEAREA, one without PINS and an unparsed pin"

# BUMP FEED POINTS
# Sign-off's supply sources, generated from the M9 straps of the layout.
flow/crewel_scu/bump_sources.toml: $(TOP_BUILD)/place/crewel_scu.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< > $@.tmp
	mv $@.tmp $@

bump-sources: flow/crewel_scu/bump_sources.toml
