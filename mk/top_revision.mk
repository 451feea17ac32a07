.PHONY: eco-source synth-eco eco-cones eco-top gds-eco bench-eco eco-mutants eco-mutants-bad check-base check-base-bad drc-windows drc-windows-bad

# METAL REVISION 2
# Release 1.2 changes the top in metal alone, on release 1.1's routed layout.
# The frozen RTL, tests and scripts stay as they are, so that make rebuilds
# the base; the change of RTL and tests is a patch that is applied to a copy.
ECO_BUILD := $(TOP_RELEASED)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCH := eco/r2/function.patch
ECO_TOP_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))

$(ECO_BUILD)/source.sha: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(sort $(wildcard rtl/* tb/*.sv tb/cells/* model/*.py tests/cases/*))

# The copied testbench reads its case files from the copy.
$(ECO_SOURCE)/patched: $(ECO_BUILD)/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	sed -i 's#"tests/cases/"#"$(ECO_SOURCE)/tests/cases/"#' $(ECO_SOURCE)/tb/crewel_scu_tb.sv
	grep -q '"$(ECO_SOURCE)/tests/cases/"' $(ECO_SOURCE)/tb/crewel_scu_tb.sv
	touch $@

eco-source: $(ECO_SOURCE)/patched

# SYNTHESIS OF THE NEW RTL
# The netlist that the patched layout is proved equal to.
ECO_NETLIST := $(ECO_BUILD)/synth/crewel_scu.v

$(ECO_BUILD)/synth/inputs.sha: $(ECO_SOURCE)/patched FORCE
	@$(STAMP) $@ $(ECO_TOP_RTL) $(SYNTHESIS_SCRIPT) tools/synth_views.tcl $(TOP_SDC) $(PARTITION_SLOW_LIB) \
		ip/tv_monitor/tv_monitor_SS.lib -- "$(SYNTHESIS_VERSION)" "$(TOP_PLACE_CORES)"

$(ECO_NETLIST): $(ECO_BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	$(SYNTHESIS_EXE) tools/synth_views.tcl crewel_scu $(@D) constraints/crewel_scu_func.sdc $(TOP_PLACE_CORES) \
		"$(PARTITION_SLOW_LIB) ip/tv_monitor/tv_monitor_SS.lib" $(ECO_TOP_RTL) > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; false; }

synth-eco: $(ECO_NETLIST)
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_BUILD)/synth/synth.log

# CONES ON THE SPARES
# The changed cones, written on the signals of the base layout that they join,
# are synthesized onto the spare masters and then given the nearest free
# spares of the base layout.
SPARE_LIBS := $(addprefix $(PLATFORM_LIBS)/asap7sc7p5t_,SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz \
	SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz)
ECO_CONES := $(ECO_BUILD)/cones

$(ECO_CONES)/inputs.sha: FORCE
	@$(STAMP) $@ eco/r2/cones.sv scripts/spare_dont_use.py flow/common/spares.mk -- "$(SYNTHESIS_VERSION)"

$(ECO_CONES)/r2_cones.v: $(ECO_CONES)/inputs.sha
	mkdir -p $(@D)
	python3 scripts/spare_dont_use.py $(SPARE_LIBS) > $(@D)/dont_use.txt
	$(call synthesize_spares,r2_cones,$@,eco/r2/cones.sv,$(@D)/dont_use.txt,$(SPARE_LIBS))

$(ECO_CONES)/connections.tcl $(ECO_CONES)/spares.rst &: $(ECO_CONES)/r2_cones.v eco/r2/hookup.tsv \
		$(TOP_FINAL)/crewel_scu.def scripts/eco_spares.py
	python3 scripts/eco_spares.py --cones $(ECO_CONES)/r2_cones.v --hookup eco/r2/hookup.tsv \
		--def $(TOP_FINAL)/crewel_scu.def --prefix eco_r2_ --tcl $(ECO_CONES)/connections.tcl \
		--report $(ECO_CONES)/spares.rst

eco-cones: $(ECO_CONES)/connections.tcl

# PATCH OF THE ROUTED TOP
# A flow variant of its own: the spares are connected on the base's final
# database, only the nets that changed are routed again, and the flow's last
# stages extract, report and stream it.
ECO_VARIANT := r2
ECO_RESULTS := $(TOP_BUILD)/orfs/results/asap7/crewel_scu/$(ECO_VARIANT)
ECO_FLOW = $(TOP_LAYOUT_FLOW) FLOW_VARIANT=$(ECO_VARIANT)
ECO_FINAL := $(ECO_BUILD)/final
ECO_CLOSED_LAYERS := M4-M7

$(ECO_BUILD)/layout.sha: $(ECO_CONES)/connections.tcl $(TOP_FINAL)/crewel_scu.def FORCE
	@$(STAMP) $@ $(ECO_CONES)/connections.tcl $(TOP_FINAL)/crewel_scu.def flow/crewel_scu/eco.tcl tools/eco_route.tcl $(TOP_CONFIG) \
		-- "$(ROUTER_VERSION)" "$(TOP_LAYOUT_CORES)" "$(ECO_CLOSED_LAYERS)"

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BUILD)/layout.sha
	mkdir -p $(@D)
	ECO_BASE_DIR=$(CURDIR)/$(TOP_RESULTS) ECO_CLOSED_LAYERS=$(ECO_CLOSED_LAYERS) ECO_CONNECTIONS=$(CURDIR)/$(ECO_CONES)/connections.tcl \
		$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/crewel_scu/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

eco-top: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_FINAL)/crewel_scu.def $(ECO_FINAL)/crewel_scu.gds &: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $(@D)/crewel_scu.def
	cp $(ECO_RESULTS)/6_final.gds $(@D)/crewel_scu.gds

$(ECO_FINAL)/timing.rpt: $(ECO_FINAL)/crewel_scu.def flow/crewel_scu/timing_report.tcl
	REPORT_STAGE=FINAL REPORT_DESIGN=6_final REPORT_PARASITICS=$(CURDIR)/$(ECO_RESULTS)/6_final.spef \
		REPORT_FILE=$(CURDIR)/$@ $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/crewel_scu/timing_report.tcl \
		RUN_LOG_NAME_STEM=report_FINAL > $(@:.rpt=.log) 2>&1 || { tail -30 $(@:.rpt=.log); false; }

# Paths and clock arrivals of the revision's registers and of the pins that
# it drives anew, and the worst paths of the whole top.
ECO_NEW_FLOPS := spare_c00_16_dffhqnx1 spare_c03_15_dffhqnx1 spare_c03_17_dffhqnx1 spare_c03_18_dffhqnx1
ECO_NEIGHBOURS := u_ring_node.monitor_enable$$_DFFE_PP_ u_ring_node.ring_out_data[2]$$_DFF_P_ \
	u_ring_reset_sync.stage2$$_DFF_P_ u_alarm.alarm_previous$$_DFF_P_ u_alarm.u_alarm_sync.stage2$$_DFF_P_ \
	u_alarm.throttle$$_DFF_P_
ECO_NEW_LOADS := u_ring_node._081_/A2 u_ring_node.ring_out_data[2]$$_DFF_P_/D hold65864/A u_ring_node._055_/C \
	remap19047/A2

$(ECO_FINAL)/revision_timing.rpt: $(ECO_FINAL)/crewel_scu.def flow/crewel_scu/eco_timing.tcl
	REPORT_FILE=$(CURDIR)/$@ REPORT_NEW_FLOPS='$(ECO_NEW_FLOPS)' REPORT_FLOPS='$(ECO_NEW_FLOPS) $(ECO_NEIGHBOURS)' \
		REPORT_NEW_LOADS='$(ECO_NEW_LOADS)' $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/crewel_scu/eco_timing.tcl \
		RUN_LOG_NAME_STEM=revision_timing > $(@:.rpt=.log) 2>&1 || { tail -30 $(@:.rpt=.log); false; }

gds-eco: $(ECO_FINAL)/timing.rpt $(ECO_FINAL)/revision_timing.rpt doc/images/crewel_scu_r2.png
	@sed -n '1,/^$$/p' $<

# PICTURE OF THE PATCHED REGION
# The spine from the ring node to the alarm path: the spares in use in one
# colour, the nets that the revision routed in another.
ECO_IMAGE_AREA := 0 100 262 150

doc/images/crewel_scu_r2.png: $(ECO_FINAL)/crewel_scu.def flow/crewel_scu/eco_image.tcl
	mkdir -p $(@D)
	rm -f $@
	sed -n 's/^ *{\(spare_c[0-9_a-z]*\) .*/\1/p' $(ECO_CONES)/connections.tcl | sort -u > $(ECO_BUILD)/image_spares.txt
	IMAGE_LEFS="$(TOP_IMAGE_LEFS)" IMAGE_DEF=$< IMAGE_FILE=$(CURDIR)/$@ IMAGE_AREA="$(ECO_IMAGE_AREA)" \
		IMAGE_NETS=$(ECO_RESULTS)/eco_nets.txt IMAGE_SPARES=$(ECO_BUILD)/image_spares.txt QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/crewel_scu/eco_image.tcl > $(ECO_FINAL)/image.log 2>&1 \
		|| { tail -20 $(ECO_FINAL)/image.log; false; }
	test -s $@

# TESTBENCH OF THE REVISED RTL
# The runs of release 1.1 and the two of the revision, on the patched copy.
ECO_BENCH_RUNS := $(BENCH_RUNS) trim holdoff
ECO_BENCH_SOURCES = $(ECO_SOURCE)/tb/tv_monitor_stim.sv $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)) \
	ip/fakeregfile_128x64/fakeregfile_128x64.sv $(ECO_SOURCE)/tb/cells/icg_cell.sv ip/tv_monitor/tv_monitor.sv \
	$(ECO_SOURCE)/tb/scu_bank_check.sv $(ECO_SOURCE)/tb/crewel_scu_tb.sv
ECO_BENCH_BUILD := $(ECO_BUILD)/bench

$(ECO_BENCH_BUILD)/Vcrewel_scu_tb: $(ECO_SOURCE)/patched
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(ECO_SOURCE)/rtl -I$(ECO_SOURCE)/tb \
		--top-module crewel_scu_tb -j $(BENCH_JOBS) --Mdir $(@D) -o $(@F) $(ECO_BENCH_SOURCES) \
		> $(ECO_BUILD)/bench.build.log 2>&1 || { tail -30 $(ECO_BUILD)/bench.build.log; false; }

bench-eco: BENCH_LOG_DIR = $(ECO_BENCH_BUILD)
bench-eco: $(ECO_BENCH_BUILD)/Vcrewel_scu_tb
	@$(call bench_run,$<,$(ECO_BENCH_RUNS),)

# MUTANTS OF THE REVISED LINES
# Every line that the patch adds or changes in the RTL has mutants in the
# list, and each must make a run of the bench fail or hang. A mutant that
# changes nothing (the bad input) must survive, and the check fail.
ECO_MUTANTS := $(ECO_BUILD)/mutants
ECO_MUTANT_CHECK = python3 scripts/line_mutants.py --rtl $(ECO_SOURCE)/rtl --tb $(ECO_SOURCE)/tb \
	--top crewel_scu_tb --runs $(ECO_BENCH_RUNS) --period-ns $(BENCH_PERIOD_NS) --jobs 3 --build-jobs 2

eco-mutants: $(ECO_SOURCE)/patched scripts/line_mutants.py
	$(ECO_MUTANT_CHECK) --list $(ECO_SOURCE)/tests/cases/r2_mutants.txt --work $(ECO_MUTANTS)/work \
		$(ECO_BENCH_SOURCES) > $(ECO_MUTANTS).txt || { cat $(ECO_MUTANTS).txt; false; }
	cat $(ECO_MUTANTS).txt

eco-mutants-bad: $(ECO_SOURCE)/patched scripts/line_mutants.py
	mkdir -p $(ECO_MUTANTS)
	printf '%s\t%s\t%s\t%s\n' rtl/scu_alarm.sv "logic       holdoff;" "logic       holdoff;  // same" "nothing" \
		> $(ECO_MUTANTS)/bad_list.txt
	! $(ECO_MUTANT_CHECK) --list $(ECO_MUTANTS)/bad_list.txt --work $(ECO_MUTANTS)/bad \
		$(ECO_BENCH_SOURCES) > $(ECO_MUTANTS)/bad.txt
	cat $(ECO_MUTANTS)/bad.txt
	grep -q "^SURVIVED" $(ECO_MUTANTS)/bad.txt
	@echo "eco-mutants-bad: the mutant that changes nothing survived, and the check failed"

# BASE OF THE REVISION
# The partition's and the top's final DEF that this checkout builds must be
# release 1.1's, byte for byte (run T15), since the revision changes metal
# alone on them.
check-base: build/scu_partition/final/scu_partition.def $(TOP_FINAL)/crewel_scu.def
	sha256sum --check --strict eco/r2/base.sha256

check-base-bad: $(TOP_FINAL)/crewel_scu.def
	mkdir -p $(ECO_BUILD)/base_bad/build/crewel_scu/final $(ECO_BUILD)/base_bad/build/scu_partition/final
	cp build/scu_partition/final/scu_partition.def $(ECO_BUILD)/base_bad/build/scu_partition/final/
	sed '0,/ N ;$$/s// FN ;/' $(TOP_FINAL)/crewel_scu.def > $(ECO_BUILD)/base_bad/build/crewel_scu/final/crewel_scu.def
	! cmp -s $(TOP_FINAL)/crewel_scu.def $(ECO_BUILD)/base_bad/build/crewel_scu/final/crewel_scu.def
	! (cd $(ECO_BUILD)/base_bad && sha256sum --check --strict $(CURDIR)/eco/r2/base.sha256)
	@echo "check-base-bad: a top DEF with one cell flipped does not pass as the base"

# DRC WINDOWS OVER THE REVISION
# Which of the windows that the top's drc runs drew hold the revision's
# wires: the sign-off run's and every other draw of the released top kept
# as build/signoff/drc_top_r2_sN.
ECO_DRC_DRAWS = $(TOP_SIGNOFF)/drc $(sort $(wildcard build/signoff/drc_top_r2_s*/drc))

drc-windows: $(TOP_SIGNOFF)/report.json scripts/drc_windows.py
	$(PYTHON_EXE) scripts/drc_windows.py --drc $(ECO_DRC_DRAWS) --def $(ECO_FINAL)/crewel_scu.def \
		--nets $(ECO_RESULTS)/eco_nets.txt > $(ECO_BUILD)/drc_windows.txt || { cat $(ECO_BUILD)/drc_windows.txt; false; }
	cat $(ECO_BUILD)/drc_windows.txt

drc-windows-bad: scripts/drc_windows.py
	mkdir -p $(ECO_BUILD)/drc_windows_bad
	! $(PYTHON_EXE) scripts/drc_windows.py --drc $(ECO_BUILD)/drc_windows_bad --def $(ECO_FINAL)/crewel_scu.def \
		--nets $(ECO_RESULTS)/eco_nets.txt > $(ECO_BUILD)/drc_windows_bad.txt
	grep -q "^DRC WINDOWS FAIL: no window clips" $(ECO_BUILD)/drc_windows_bad.txt
	@echo "drc-windows-bad: a drc folder without clips fails"
