.PHONY: signoff handoff views-top handoff-sdc handoff-compare handoff-bad

# SIGN-OFF
# Every level from the checkout to GDS, the sign-off command on each, then our
# own checks. Every step runs, and the target fails after if any step failed.
# No top target makes the partition's views, so they are a step of their own.
SIGNOFF_STEPS ?= signoff-partition views-partition signoff-top check-spares flat-timing alarm-wire check-targets scan-shift scan-shift-routed four-state alarm-burst alarm-reset

signoff:
	@mkdir -p build/release
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step > build/release/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; tail -20 build/release/$$step.log; \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# HAND-OFF INPUTS
# The layout that the top's sign-off judged, with the netlists and parasitics
# that both sign-off runs wrote of it. The kit has one set of extraction
# rules, so a level's SPEF is the same at every corner and one is handed over.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_THREADS := 3
HANDOFF_TOP_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER *?*= *//p' flow/crewel_scu/config.mk)
HANDOFF_SUPPLY_LAYER := M9
HANDOFF_STRAP_LAYER := M8
SIGNOFF_HELPER := /opt/signoff/sdc.tcl

# The top's make file is read after this one, so its paths are spelled out.
# The partition's routed views are named here whatever views the top was
# last built on.
TOP_GDS := build/crewel_scu/final/crewel_scu.gds
TOP_DEF := build/crewel_scu/final/crewel_scu.def
TOP_REPORT := build/signoff/crewel_scu/report.json
TOP_SIGNOFF_NETLIST := build/signoff/crewel_scu/layout/final.v
TOP_SIGNOFF_SPEF := $(addprefix build/signoff/crewel_scu/parasitics/,$(addsuffix .spef,$(HANDOFF_CORNERS)))
PARTITION_REPORT := $(PARTITION_SIGNOFF)/report.json
PARTITION_SIGNOFF_NETLIST := $(PARTITION_SIGNOFF)/layout/final.v
PARTITION_SIGNOFF_SPEF := $(addprefix $(PARTITION_SIGNOFF)/parasitics/,$(addsuffix .spef,$(HANDOFF_CORNERS)))
HANDOFF_PARTITION_LEF := $(PARTITION_VIEWS_DIR)/scu_partition.lef
HANDOFF_PARTITION_GDS := $(PARTITION_VIEWS_DIR)/scu_partition.gds
HANDOFF_MONITOR := ip/tv_monitor/tv_monitor.lef $(addprefix ip/tv_monitor/tv_monitor_,SS.lib TT.lib FF.lib) \
	ip/tv_monitor/tv_monitor.sv

# A sign-off run writes these as it goes, so they are only held to exist.
$(TOP_SIGNOFF_NETLIST) $(TOP_SIGNOFF_SPEF): $(TOP_REPORT)
	@test -s $@ || { echo "$@ is missing, though the sign-off run finished"; false; }

$(PARTITION_SIGNOFF_NETLIST) $(PARTITION_SIGNOFF_SPEF): $(PARTITION_REPORT)
	@test -s $@ || { echo "$@ is missing, though the sign-off run finished"; false; }

HANDOFF_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_CELL_LEFS := $(HANDOFF_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(addprefix $(HANDOFF_LEF_DIR)/asap7sc7p5t_28_,L_1x_220121a.lef SL_1x_220121a.lef)
HANDOFF_BANK_LEF := $(HANDOFF_LEF_DIR)/fakeregfile_128x64.lef
HANDOFF_BANK_LIB := $(HANDOFF_LIB_DIR)/fakeregfile_128x64.lib

# Standard cells of one corner: $(call handoff_cells,CORNER)
handoff_cells = $(foreach vt,LVT SLVT,$(addprefix $(HANDOFF_LIB_DIR)/asap7sc7p5t_,SEQ_$(vt)_$(1)_nldm_220123.lib \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz))

# Liberty of the top with the partitions as macros, and of the partition: $(call handoff_libs,LEVEL,CORNER)
handoff_libs = $(call handoff_cells,$(2)) $(if $(filter crewel_scu,$(1)),ip/tv_monitor/tv_monitor_$(2).lib \
	$(PARTITION_VIEWS_DIR)/scu_partition_$(2).lib,$(HANDOFF_BANK_LIB))
handoff_level = $(if $(filter crewel_scu_%,$(1)),crewel_scu,scu_partition)
handoff_lefs = $(HANDOFF_CELL_LEFS) $(if $(filter crewel_scu,$(1)),ip/tv_monitor/tv_monitor.lef $(HANDOFF_PARTITION_LEF),$(HANDOFF_BANK_LEF))
handoff_netlist = $(if $(filter crewel_scu,$(1)),$(TOP_SIGNOFF_NETLIST),$(PARTITION_SIGNOFF_NETLIST))
handoff_spef = $(if $(filter crewel_scu,$(1)),build/signoff/crewel_scu/parasitics/SS.spef,$(PARTITION_SIGNOFF)/parasitics/SS.spef)

# JUDGED LAYOUT
# The GDS and DEF are the files that the top's sign-off judged, the
# partition's GDS inside it is the one its own sign-off judged, and every
# copy of the partition holds that layout. The monitor and the banks stay
# empty cells.
$(HANDOFF_WORK)/judged.txt: $(TOP_GDS) $(TOP_DEF) $(TOP_REPORT) $(PARTITION_REPORT) \
		$(HANDOFF_PARTITION_GDS) $(PARTITION_FINAL)/scu_partition.gds scripts/check_gds.py
	mkdir -p $(@D)
	python3 scripts/check_gds.py --gds $(TOP_GDS) --report $(TOP_REPORT) \
		--judged $(TOP_GDS) --judged $(TOP_DEF) \
		--partition-gds $(HANDOFF_PARTITION_GDS) --partition-report $(PARTITION_REPORT) \
		--partition-judged $(HANDOFF_PARTITION_GDS)=$(PARTITION_FINAL)/scu_partition.gds \
		--abstract tv_monitor --abstract fakeregfile_128x64 > $@.tmp \
		|| { cat $@.tmp; false; }
	mv $@.tmp $@
	@cat $@

# SPEF of every corner must be the one handed over.
$(HANDOFF_WORK)/spef.txt: $(TOP_SIGNOFF_SPEF) $(PARTITION_SIGNOFF_SPEF)
	mkdir -p $(@D)
	for spef in $(TOP_SIGNOFF_SPEF) $(PARTITION_SIGNOFF_SPEF); do \
		cmp $$spef $$(dirname $$spef)/SS.spef || { echo "$$spef differs from SS.spef: hand over each corner's"; exit 1; }; \
	done > $@.tmp
	echo "every corner's SPEF is the SS one" >> $@.tmp
	mv $@.tmp $@

# SELF-CONTAINED SDC
# Each mode's constraints are read as the sign-off reads them, with SS, TT
# and FF loaded, and written with every value resolved, so that they need
# neither the sign-off command's helper nor a Tcl variable. The result must
# then read in OpenROAD on the netlist with no name that matches nothing.
HANDOFF_SDC := $(HANDOFF_WORK)/sdc
HANDOFF_MODES := func shift
HANDOFF_SDC_FILES := $(foreach level,crewel_scu scu_partition,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC)/$(level)_$(mode).sdc))
SDC_UNMATCHED := STA-036[0-9]|STA-0471|STA-0[0-9]*.*not found|does nothing|[Ee]rror

$(HANDOFF_SDC)/%.sdc: constraints/%.sdc scripts/resolve_sdc.tcl scripts/check_sdc.tcl $(SIGNOFF_HELPER) \
		$(TOP_SIGNOFF_NETLIST) $(PARTITION_SIGNOFF_NETLIST) build/signoff/crewel_scu/parasitics/SS.spef \
		$(PARTITION_SIGNOFF)/parasitics/SS.spef $(HANDOFF_PARTITION_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEWS_DIR)/scu_partition_$(corner).lib)
	mkdir -p $(@D)
	RESOLVE_DESIGN=$(call handoff_level,$*) RESOLVE_HELPER=$(SIGNOFF_HELPER) RESOLVE_CORNERS="$(HANDOFF_CORNERS)" \
	RESOLVE_LEFS="$(call handoff_lefs,$(call handoff_level,$*))" RESOLVE_NETLIST=$(call handoff_netlist,$(call handoff_level,$*)) \
	RESOLVE_SPEF=$(call handoff_spef,$(call handoff_level,$*)) RESOLVE_SDC=$< RESOLVE_OUTPUT=$@.tmp \
	RESOLVE_REFERENCES=$(if $(filter %_shift,$*),$(HANDOFF_SDC)/$(*:_shift=_func).references) \
	$(foreach corner,$(HANDOFF_CORNERS),RESOLVE_LIBS_$(corner)="$(call handoff_libs,$(call handoff_level,$*),$(corner))") \
		openroad -exit -no_splash -threads $(HANDOFF_THREADS) scripts/resolve_sdc.tcl > $(@:.sdc=.log) 2>&1 \
		|| { grep -v "^\[INFO\|STA-1212\|STA-1111" $(@:.sdc=.log) | tail -20; false; }
	grep "^RESOLVE PASS" $(@:.sdc=.log) > /dev/null
	mv $@.tmp.references $(@:.sdc=.references)
	grep "^REFERENCE" $(@:.sdc=.log)
	CHECK_DESIGN=$(call handoff_level,$*) CHECK_LEFS="$(call handoff_lefs,$(call handoff_level,$*))" CHECK_LIBS="$(call handoff_libs,$(call handoff_level,$*),SS)" \
	CHECK_NETLIST=$(call handoff_netlist,$(call handoff_level,$*)) CHECK_SDC=$@.tmp \
		openroad -exit -no_splash -threads $(HANDOFF_THREADS) scripts/check_sdc.tcl > $(@:.sdc=.check) 2>&1 \
		|| { tail -5 $(@:.sdc=.check); false; }
	grep -q "^SDC CHECK read" $(@:.sdc=.check) || { tail -5 $(@:.sdc=.check); false; }
	sed -n '/^SDC READ BEGIN/,/^SDC READ END/p' $(@:.sdc=.check) | grep "WARNING\|ERROR" || true
	! sed -n '/^SDC READ BEGIN/,/^SDC READ END/p' $(@:.sdc=.check) | grep -E "$(SDC_UNMATCHED)"
	mv $@.tmp $@

# Shift mode takes its reference registers from the functional mode.
$(HANDOFF_SDC)/crewel_scu_shift.sdc: $(HANDOFF_SDC)/crewel_scu_func.sdc
$(HANDOFF_SDC)/scu_partition_shift.sdc: $(HANDOFF_SDC)/scu_partition_func.sdc

handoff-sdc: $(HANDOFF_SDC_FILES)

# VIEWS OF THE BLOCK
# Liberty one corner a session, from the routed netlist and its parasitics,
# with the partitions and the monitor by their own views, under the resolved
# functional constraints without the port drivers, which the model would
# otherwise count into every arc. The abstract is written from the DEF.
HANDOFF_VIEWS := $(HANDOFF_WORK)/views
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/crewel_scu_$(corner).lib)

$(HANDOFF_VIEWS)/crewel_scu_%.lib: $(HANDOFF_SDC)/crewel_scu_func.sdc scripts/block_views.tcl $(TOP_SIGNOFF_NETLIST) \
		build/signoff/crewel_scu/parasitics/SS.spef $(HANDOFF_PARTITION_LEF) $(PARTITION_VIEWS_DIR)/scu_partition_%.lib
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $(@D)/func_$*.sdc
	VIEW_CORNER=$* VIEW_DESIGN=crewel_scu VIEW_DIR=$(@D) VIEW_SDC=$(@D)/func_$*.sdc \
	VIEW_LEFS="$(call handoff_lefs,crewel_scu)" VIEW_LIBS="$(call handoff_libs,crewel_scu,$*)" \
	VIEW_NETLIST=$(TOP_SIGNOFF_NETLIST) VIEW_SPEF=build/signoff/crewel_scu/parasitics/SS.spef \
		$(ROUTER_EXE) -exit -no_splash -threads $(HANDOFF_THREADS) scripts/block_views.tcl > $(@:.lib=.log) 2>&1 \
		|| { grep -v "^\[INFO\|STA-1212\|^read " $(@:.lib=.log) | tail -20; false; }
	grep -q "^VIEWS PASS" $(@:.lib=.log)

$(HANDOFF_VIEWS)/crewel_scu.lef: $(TOP_DEF) scripts/block_abstract.tcl scripts/check_abstract.py $(HANDOFF_PARTITION_LEF)
	mkdir -p $(@D)
	ABSTRACT_DESIGN=crewel_scu ABSTRACT_TOP_LAYER=$(HANDOFF_TOP_LAYER) ABSTRACT_STRAP_LAYER=$(HANDOFF_STRAP_LAYER) ABSTRACT_LEF=$@.tmp \
	ABSTRACT_LEFS="$(call handoff_lefs,crewel_scu)" ABSTRACT_DEF=$(TOP_DEF) \
		$(ROUTER_EXE) -exit -no_splash -threads 1 scripts/block_abstract.tcl > $(@:.lef=.log) 2>&1 \
		|| { grep -v "^\[INFO\|^read " $(@:.lef=.log) | tail -20; false; }
	grep -q "^ABSTRACT PASS" $(@:.lef=.log)
	python3 scripts/check_abstract.py --lef $@.tmp --def $(TOP_DEF) --macro crewel_scu \
		--top-layer $(HANDOFF_TOP_LAYER) --supply-layer $(HANDOFF_SUPPLY_LAYER) --strap-layer $(HANDOFF_STRAP_LAYER) \
		| tee $(@:.lef=.check)
	grep -q "^ABSTRACT CHECK PASS" $(@:.lef=.check)
	mv $@.tmp $@

views-top: $(HANDOFF_LIBS) $(HANDOFF_VIEWS)/crewel_scu.lef

# MODEL AGAINST FLAT TIMING
# Port by port at SS and FF, the model linked alone against both levels'
# routed netlists with their parasitics. The largest difference is reported.
HANDOFF_COMPARE := $(HANDOFF_WORK)/compare
HANDOFF_COMPARE_CORNERS := SS FF
PORTS_SETTINGS = PORTS_DESIGN=crewel_scu PORTS_CLOCKS="clk 833.33 ring_clk 5000" PORTS_CLOCK_OF="ring_* ring_clk" \
	PORTS_SCAN_ENABLE=scan_en PORTS_LOAD=5 PORTS_TYPICAL_CELLS="tv_monitor fakeregfile_128x64" \
	PORTS_PARTITION=scu_partition PORTS_PARTITION_COUNT=8

$(HANDOFF_COMPARE)/ports_%.txt: $(HANDOFF_VIEWS)/crewel_scu_%.lib $(HANDOFF_VIEWS)/crewel_scu.lef \
		scripts/port_figures.tcl scripts/compare_ports.py $(TOP_SIGNOFF_NETLIST) $(PARTITION_SIGNOFF_NETLIST) \
		build/signoff/crewel_scu/parasitics/SS.spef $(PARTITION_SIGNOFF)/parasitics/SS.spef
	mkdir -p $(@D)
	$(PORTS_SETTINGS) PORTS_SOURCE=model PORTS_OUTPUT=$(@D)/model_$*.tsv PORTS_SPEF= \
	PORTS_LEFS="$(HANDOFF_LEF_DIR)/asap7_tech_1x_201209.lef $(HANDOFF_VIEWS)/crewel_scu.lef" \
	PORTS_LIBS=$(HANDOFF_VIEWS)/crewel_scu_$*.lib PORTS_NETLISTS=$(TOP_SIGNOFF_NETLIST) \
		$(ROUTER_EXE) -exit -no_splash -threads 2 scripts/port_figures.tcl > $(@D)/model_$*.log 2>&1 \
		|| { tail -20 $(@D)/model_$*.log; false; }
	grep -q "^PORTS PASS" $(@D)/model_$*.log
	$(PORTS_SETTINGS) PORTS_SOURCE=flat PORTS_OUTPUT=$(@D)/flat_$*.tsv \
	PORTS_LEFS="$(HANDOFF_CELL_LEFS) $(HANDOFF_BANK_LEF) ip/tv_monitor/tv_monitor.lef" \
	PORTS_LIBS="$(call handoff_cells,$*) $(HANDOFF_BANK_LIB) ip/tv_monitor/tv_monitor_$*.lib" \
	PORTS_NETLISTS="$(PARTITION_SIGNOFF_NETLIST) $(TOP_SIGNOFF_NETLIST)" \
	PORTS_SPEF=build/signoff/crewel_scu/parasitics/SS.spef PORTS_PARTITION_SPEF=$(PARTITION_SIGNOFF)/parasitics/SS.spef \
		$(ROUTER_EXE) -exit -no_splash -threads $(HANDOFF_THREADS) scripts/port_figures.tcl > $(@D)/flat_$*.log 2>&1 \
		|| { tail -20 $(@D)/flat_$*.log; false; }
	grep -q "^PORTS PASS" $(@D)/flat_$*.log
	python3 scripts/compare_ports.py --corner $* --model $(@D)/model_$*.tsv --flat $(@D)/flat_$*.tsv > $@.tmp \
		|| { cat $@.tmp; false; }
	mv $@.tmp $@
	@cat $@

handoff-compare: $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_COMPARE)/ports_$(corner).txt)

# HAND-OFF
# Each file is copied from a step above that checked it, and the MANIFEST
# gives each file's size and SHA-256.
handoff: $(HANDOFF_WORK)/judged.txt $(HANDOFF_WORK)/spef.txt handoff-sdc views-top handoff-compare
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/block $(HANDOFF)/partition $(HANDOFF)/monitor $(HANDOFF)/reports
	cp $(TOP_GDS) $(HANDOFF_VIEWS)/crewel_scu.lef $(HANDOFF_LIBS) $(HANDOFF)/block/
	cp $(TOP_SIGNOFF_NETLIST) $(HANDOFF)/block/crewel_scu.v
	cp build/signoff/crewel_scu/parasitics/SS.spef $(HANDOFF)/block/crewel_scu.spef
	cp $(HANDOFF_SDC)/crewel_scu_func.sdc $(HANDOFF_SDC)/crewel_scu_shift.sdc $(HANDOFF)/block/
	cp $(PARTITION_SIGNOFF_NETLIST) $(HANDOFF)/partition/scu_partition.v
	cp $(PARTITION_SIGNOFF)/parasitics/SS.spef $(HANDOFF)/partition/scu_partition.spef
	cp $(HANDOFF_SDC)/scu_partition_func.sdc $(HANDOFF_SDC)/scu_partition_shift.sdc signoff/scu_partition.budget.toml \
		$(HANDOFF)/partition/
	cp $(HANDOFF_MONITOR) $(HANDOFF)/monitor/
	cp $(HANDOFF_WORK)/judged.txt $(HANDOFF_VIEWS)/crewel_scu.check \
		$(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_COMPARE)/ports_$(corner).txt) $(HANDOFF)/reports/
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | while read -r file; do \
		printf '%s  %s  %s\n' "$$(sha256sum "$$file" | cut -d' ' -f1)" "$$(stat -c %s "$$file")" "$${file#./}"; \
	done > MANIFEST
	test $$(wc -l < $(HANDOFF)/MANIFEST) -eq $$(find $(HANDOFF) -type f ! -name MANIFEST | wc -l)
	@cat $(HANDOFF)/MANIFEST

# CHECKS ON BAD INPUTS
# Each check of the hand-off must fail on a bad input: a GDS other than the
# judged one, an abstract that obstructs the supply layers or leaves out the
# M8 straps, constraints with a variable left or a pin that the netlist
# lacks, and a port missing from the flat figures.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-bad: $(HANDOFF_VIEWS)/crewel_scu.lef $(HANDOFF_SDC)/scu_partition_func.sdc $(HANDOFF_COMPARE)/ports_SS.txt
	mkdir -p $(HANDOFF_BAD)
	! python3 scripts/check_gds.py --gds $(PARTITION_FINAL)/scu_partition.gds --report $(TOP_REPORT) \
		--judged $(PARTITION_FINAL)/scu_partition.gds=$(TOP_GDS) --partition-gds $(HANDOFF_PARTITION_GDS) \
		--partition-report $(PARTITION_REPORT) > $(HANDOFF_BAD)/gds.txt
	grep -q "^FAIL .* is the one that" $(HANDOFF_BAD)/gds.txt
	sed 's/^    LAYER M7 ;$$/&\n      RECT 0 0 1 1 ;\n    LAYER M8 ;/' $(HANDOFF_VIEWS)/crewel_scu.lef > $(HANDOFF_BAD)/m8.lef
	! cmp -s $(HANDOFF_VIEWS)/crewel_scu.lef $(HANDOFF_BAD)/m8.lef
	! python3 scripts/check_abstract.py --lef $(HANDOFF_BAD)/m8.lef --def $(TOP_DEF) --macro crewel_scu \
		--top-layer $(HANDOFF_TOP_LAYER) --supply-layer $(HANDOFF_SUPPLY_LAYER) --strap-layer $(HANDOFF_STRAP_LAYER) \
		> $(HANDOFF_BAD)/abstract.txt
	grep -q "^FAIL obstructions" $(HANDOFF_BAD)/abstract.txt
	python3 -c 'import re, sys; sys.stdout.write(re.sub(r"    PORT\n      LAYER $(HANDOFF_STRAP_LAYER) ;\n.*?\n    END\n", "", \
		open(sys.argv[1]).read(), flags=re.S))' $(HANDOFF_VIEWS)/crewel_scu.lef > $(HANDOFF_BAD)/no_straps.lef
	! cmp -s $(HANDOFF_VIEWS)/crewel_scu.lef $(HANDOFF_BAD)/no_straps.lef
	! python3 scripts/check_abstract.py --lef $(HANDOFF_BAD)/no_straps.lef --def $(TOP_DEF) --macro crewel_scu \
		--top-layer $(HANDOFF_TOP_LAYER) --supply-layer $(HANDOFF_SUPPLY_LAYER) --strap-layer $(HANDOFF_STRAP_LAYER) \
		> $(HANDOFF_BAD)/no_straps.txt
	grep -q "^FAIL VDD pin: .* 0 on $(HANDOFF_STRAP_LAYER)" $(HANDOFF_BAD)/no_straps.txt
	sed 's/^set_clock_uncertainty -setup 30 /set_clock_uncertainty -setup $$setup_margin /' constraints/scu_partition_func.sdc \
		> $(HANDOFF_BAD)/variable.sdc
	! cmp -s constraints/scu_partition_func.sdc $(HANDOFF_BAD)/variable.sdc
	! RESOLVE_DESIGN=scu_partition RESOLVE_HELPER=$(SIGNOFF_HELPER) RESOLVE_CORNERS=SS \
	RESOLVE_LEFS="$(call handoff_lefs,scu_partition)" RESOLVE_NETLIST=$(PARTITION_SIGNOFF_NETLIST) \
	RESOLVE_SPEF=$(PARTITION_SIGNOFF)/parasitics/SS.spef RESOLVE_SDC=$(HANDOFF_BAD)/variable.sdc \
	RESOLVE_OUTPUT=$(HANDOFF_BAD)/variable_resolved.sdc RESOLVE_LIBS_SS="$(call handoff_libs,scu_partition,SS)" \
		openroad -exit -no_splash -threads 1 scripts/resolve_sdc.tcl > $(HANDOFF_BAD)/variable.log 2>&1
	grep -q "^RESOLVE FAIL .*setup_margin has no value" $(HANDOFF_BAD)/variable.log
	printf 'if {1} {\n  set_load 5 [all_outputs]\n}\n' > $(HANDOFF_BAD)/if.sdc
	! RESOLVE_DESIGN=scu_partition RESOLVE_HELPER=$(SIGNOFF_HELPER) RESOLVE_CORNERS=SS \
	RESOLVE_LEFS="$(call handoff_lefs,scu_partition)" RESOLVE_NETLIST=$(PARTITION_SIGNOFF_NETLIST) \
	RESOLVE_SPEF=$(PARTITION_SIGNOFF)/parasitics/SS.spef RESOLVE_SDC=$(HANDOFF_BAD)/if.sdc \
	RESOLVE_OUTPUT=$(HANDOFF_BAD)/if_resolved.sdc RESOLVE_LIBS_SS="$(call handoff_libs,scu_partition,SS)" \
		openroad -exit -no_splash -threads 1 scripts/resolve_sdc.tcl > $(HANDOFF_BAD)/if.log 2>&1
	grep -q "^RESOLVE FAIL unsupported if" $(HANDOFF_BAD)/if.log
	sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_no_such_register\/CLK}]/' \
		$(HANDOFF_SDC)/scu_partition_func.sdc > $(HANDOFF_BAD)/unmatched.sdc
	! cmp -s $(HANDOFF_SDC)/scu_partition_func.sdc $(HANDOFF_BAD)/unmatched.sdc
	CHECK_DESIGN=scu_partition CHECK_LEFS="$(call handoff_lefs,scu_partition)" \
	CHECK_LIBS="$(call handoff_libs,scu_partition,SS)" CHECK_NETLIST=$(PARTITION_SIGNOFF_NETLIST) \
	CHECK_SDC=$(HANDOFF_BAD)/unmatched.sdc openroad -exit -no_splash -threads 1 scripts/check_sdc.tcl \
		> $(HANDOFF_BAD)/unmatched.check 2>&1 || true
	sed -n '/^SDC READ BEGIN/,/^SDC READ END/p' $(HANDOFF_BAD)/unmatched.check | grep -E "$(SDC_UNMATCHED)"
	head -n -1 $(HANDOFF_COMPARE)/flat_SS.tsv > $(HANDOFF_BAD)/flat_short.tsv
	! python3 scripts/compare_ports.py --corner SS --model $(HANDOFF_COMPARE)/model_SS.tsv \
		--flat $(HANDOFF_BAD)/flat_short.tsv > $(HANDOFF_BAD)/compare.txt
	grep -q "^FAIL 1 ports are in one list only" $(HANDOFF_BAD)/compare.txt
	@echo "the hand-off checks failed every bad input"
