.PHONY: flat-timing flat-timing-dry-run flat-timing-bad check-targets check-targets-bad alarm-wire alarm-wire-bad

TARGETS_BUILD := build/targets
TARGET_THREADS ?= 2

# FLAT TIMING
# Both levels' routed netlists are linked with the partition as a module, and
# each copy reads the partition's parasitics under its own instance path. One
# session for each mode and corner, each with that corner's Liberty alone. The
# sign-off corners are SS, TT and FF, and setup and hold are read at each.
FLAT_SESSIONS := func_SS func_TT func_FF shift_SS shift_TT shift_FF
FLAT_SESSION_COUNT := $(words $(FLAT_SESSIONS))
FLAT_SECTIONS := 12
FLAT_UNANNOTATED_LIMIT := 20
FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
FLAT_LEFS := $(FLAT_LEF_DIR)/asap7_tech_1x_201209.lef $(addprefix $(FLAT_LEF_DIR)/asap7sc7p5t_28_,L_1x_220121a.lef \
	SL_1x_220121a.lef R_1x_220121a.lef) $(FLAT_LEF_DIR)/fakeregfile_128x64.lef ip/tv_monitor/tv_monitor.lef

# Liberty of one corner: $(call flat_libs,CORNER)
flat_libs = $(foreach vt,LVT SLVT RVT,$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_,SEQ_$(vt)_$(1)_nldm_220123.lib \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz)) $(FLAT_LIB_DIR)/fakeregfile_128x64.lib ip/tv_monitor/tv_monitor_$(1).lib

# A level's netlist and parasitics come from its sign-off run when that run
# finished after the level's final DEF was written, else from the router's
# last step. The kit has one set of extraction rules, so the router's one
# SPEF serves every corner.
flat_from_signoff = $(shell test -e build/$(1)/final/$(1).def -a build/signoff/$(1)/report.json -nt build/$(1)/final/$(1).def && echo yes)
flat_netlist = $(if $(call flat_from_signoff,$(1)),build/signoff/$(1)/layout/final.v,build/$(1)/orfs/results/asap7/$(1)/base/6_final.v)
flat_spef = $(if $(call flat_from_signoff,$(1)),build/signoff/$(1)/parasitics/$(2).spef,build/$(1)/orfs/results/asap7/$(1)/base/6_final.spef)
flat_reference = $(if $(call flat_from_signoff,$(1)),build/signoff/$(1)/timing)

# Time every session, then gather the summary lines ahead of the paths. The
# verdict needs each session to pass with all of its path sections. Where the
# log tells that a later SPEF replaced a net that an earlier one gave in part,
# one level's wires are lost, so that session fails.
# Port budgets count from the registers that the top's sign-off chose, which
# its constraints as read name for each mode and corner.
# $(call flat_timing,REPORT,TOP_NETLIST,TOP_SPEF_OR_EMPTY,TOP_SIGNOFF_TIMING_OR_EMPTY)
flat_timing = mkdir -p $(TARGETS_BUILD)/flat; \
	test -n "$(ROUTER_EXE)" || { echo "the router is not installed"; false; }; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session/*_/}; \
	  result=$(TARGETS_BUILD)/flat/$(notdir $(1:.txt=))_$$session.txt; \
	  rm -f $$result; \
	  case $$corner in SS) libs="$(call flat_libs,SS)";; TT) libs="$(call flat_libs,TT)";; FF) libs="$(call flat_libs,FF)";; esac; \
	  partition_spef=$(call flat_spef,scu_partition,CORNER); top_spef=$(3); \
	  reference=$(if $(4),$(4)/$$mode/$$corner/effective.sdc); \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/crewel_scu_$$mode.sdc FLAT_REPORT=$$result \
	  FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$$libs" FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	  FLAT_TOP_NETLIST=$(2) FLAT_TOP_SPEF=$${top_spef/CORNER/$$corner} FLAT_REFERENCE=$$reference \
	  FLAT_PARTITION_NETLIST=$(call flat_netlist,scu_partition) FLAT_PARTITION_SPEF=$${partition_spef/CORNER/$$corner} \
	    $(ROUTER_EXE) -exit -no_splash -threads $(TARGET_THREADS) scripts/flat_timing.tcl > $${result%.txt}.log 2>&1; \
	  test -s $$result || echo "$$mode $$corner  FAIL the session stopped, see $${result%.txt}.log" > $$result; \
	  if [ -n "$(3)" ] && ! tools/flat_timing_log.sh $${result%.txt}.log > /dev/null; then \
	    sed -i '1s/  PASS$$/  FAIL one level'"'"'s parasitics replaced by another'"'"'s/' $$result; fi; \
	done; \
	{ for session in $(FLAT_SESSIONS); do head -1 $(TARGETS_BUILD)/flat/$(notdir $(1:.txt=))_$$session.txt; done; \
	  echo "partition: $(call flat_netlist,scu_partition), $(call flat_spef,scu_partition,CORNER)"; \
	  echo "top: $(2), $(if $(3),$(3),no parasitics)"; \
	  echo "port reference: $(if $(4),$(4)/MODE/CORNER/effective.sdc,none)"; \
	  echo "parasitics warnings:"; \
	  for session in $(FLAT_SESSIONS); do tools/flat_timing_log.sh \
	    $(TARGETS_BUILD)/flat/$(notdir $(1:.txt=))_$$session.log | sed "s/^/  $$session /"; done; \
	  for session in $(FLAT_SESSIONS); do tail -n +2 $(TARGETS_BUILD)/flat/$(notdir $(1:.txt=))_$$session.txt; done; } > $(1); \
	passed=$$(head -$(FLAT_SESSION_COUNT) $(1) | grep -c "  PASS$$"); sections=$$(grep -c "^=== " $(1)); \
	if [ -z "$(3)" ]; then echo "FLAT TIMING DRY RUN, not a sign-off result" >> $(1); \
	elif [ $$passed -eq $(FLAT_SESSION_COUNT) -a $$sections -eq $$(( $(FLAT_SESSION_COUNT) * $(FLAT_SECTIONS) )) ]; then echo "FLAT TIMING PASS" >> $(1); \
	else echo "FLAT TIMING FAIL ($$passed of $(FLAT_SESSION_COUNT) sessions pass, $$sections of $$(( $(FLAT_SESSION_COUNT) * $(FLAT_SECTIONS) )) path sections)" >> $(1); fi; \
	head -$$(( $(FLAT_SESSION_COUNT) + 3 )) $(1); tail -1 $(1); tail -1 $(1) | grep -qx "FLAT TIMING PASS"

# The top's netlist and parasitics come from its sign-off run or the router,
# as the partition's do. The top must have been laid out after the partition's
# final DEF was written, or it was built on an older abstract.
flat-timing:
	@mkdir -p $(TARGETS_BUILD)
	@test ! -e $(TOP_FINAL)/crewel_scu.def -o $(TOP_FINAL)/crewel_scu.def -nt $(PARTITION_FINAL)/scu_partition.def \
		|| { echo "FLAT TIMING FAIL, the top's final DEF is older than the partition's, so it holds another layout" \
		| tee $(TARGETS_BUILD)/flat_timing.txt; false; }
	@$(call flat_timing,$(TARGETS_BUILD)/flat_timing.txt,$(call flat_netlist,crewel_scu),$(call flat_spef,crewel_scu,CORNER),$(call flat_reference,crewel_scu))

# Before the top is routed, its netlist is written from its latest database
# and its nets have no parasitics. Such a run is never a pass: its sessions
# end in FAIL or DRY RUN, and so does the verdict.
FLAT_DRY_DB = $(lastword $(wildcard $(addprefix $(TOP_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb)))
FLAT_DRY_NETLIST := $(TARGETS_BUILD)/dry_run/crewel_scu.v

flat-timing-dry-run:
	test -n "$(FLAT_DRY_DB)" || { echo "the top has no placed database"; false; }
	mkdir -p $(TARGETS_BUILD)/dry_run
	cp $(FLAT_DRY_DB) $(TARGETS_BUILD)/dry_run/crewel_scu.odb
	$(call write_placed,$(TARGETS_BUILD)/dry_run/crewel_scu.odb,$(FLAT_DRY_NETLIST),$(TARGETS_BUILD)/dry_run/crewel_scu.def)
	@echo "dry run on $(FLAT_DRY_DB)"
	@! { $(call flat_timing,$(TARGETS_BUILD)/flat_timing_dry_run.txt,$(FLAT_DRY_NETLIST),); }

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
TARGETS_CHECK = python3 scripts/check_targets.py --monitor-lef ip/tv_monitor/tv_monitor.lef --lef ip/tv_monitor/tv_monitor.lef

check-targets:
	mkdir -p $(TARGETS_BUILD)
	$(TARGETS_CHECK) --lef $(PARTITION_LEF) --partition-def $(PARTITION_FINAL)/scu_partition.def \
		--partition-report $(PARTITION_SIGNOFF)/report.json --top-report $(TOP_SIGNOFF)/report.json \
		--vdd-voltage $(TOP_SIGNOFF)/ir/VDD.voltage.csv \
		--vss-voltage $(TOP_SIGNOFF)/ir/VSS.voltage.csv --top-def $(TOP_FINAL)/crewel_scu.def \
		--partition-netlist $(call flat_netlist,scu_partition) --top-netlist $(call flat_netlist,crewel_scu) \
		| tee $(TARGETS_BUILD)/check_targets.txt; test $${PIPESTATUS[0]} -eq 0

# Every check must fail on the small bad inputs, on missing inputs and on
# inputs of the wrong kind, which can't be parsed.
TARGETS_BAD_FAILURES := "FAIL partition utilisation" "FAIL plain channels" "FAIL SLVT share, partition" \
	"FAIL SLVT share, top" "FAIL SLVT share, flat" "FAIL supply drop at the monitor" "FAIL supply drop, partition and top"

check-targets-bad:
	mkdir -p $(TARGETS_BUILD)/bad
	! $(TARGETS_CHECK) --lef tests/cases/targets_bad_partition.lef \
		--partition-report tests/cases/targets_bad_partition.json --top-report tests/cases/targets_bad_top.json \
		--vdd-voltage tests/cases/targets_bad_vdd_voltage.csv \
		--vss-voltage tests/cases/targets_bad_vss_voltage.csv --top-def tests/cases/targets_bad_top.def \
		--partition-netlist tests/cases/targets_bad_partition.v --top-netlist tests/cases/targets_bad_top.v \
		> $(TARGETS_BUILD)/bad/bad.txt
	@cat $(TARGETS_BUILD)/bad/bad.txt
	@for failure in $(TARGETS_BAD_FAILURES); do \
		grep -q "^$$failure" $(TARGETS_BUILD)/bad/bad.txt || { echo "not caught: $$failure"; exit 1; }; \
	done
	! $(TARGETS_CHECK) --lef tests/cases/missing.lef \
		--partition-report tests/cases/missing.json --top-report tests/cases/missing.json \
		--vdd-voltage tests/cases/missing.csv \
		--vss-voltage tests/cases/missing.csv --top-def tests/cases/missing.def \
		--partition-netlist tests/cases/missing.v --top-netlist tests/cases/missing.v \
		> $(TARGETS_BUILD)/bad/missing.txt
	@cat $(TARGETS_BUILD)/bad/missing.txt
	@test $$(grep -c "^FAIL .*missing" $(TARGETS_BUILD)/bad/missing.txt) -eq 7
	@! grep -q "^PASS" $(TARGETS_BUILD)/bad/missing.txt
	! $(TARGETS_CHECK) --lef tests/cases/targets_bad_top.json \
		--partition-report tests/cases/targets_bad_top.def --top-report tests/cases/targets_bad_top.json \
		--vdd-voltage tests/cases/targets_bad_top.def \
		--vss-voltage tests/cases/targets_bad_top.def --top-def tests/cases/targets_bad_top.def \
		--partition-netlist tests/cases/targets_bad_partition.json --top-netlist tests/cases/targets_bad_top.json \
		> $(TARGETS_BUILD)/bad/garbled.txt
	@cat $(TARGETS_BUILD)/bad/garbled.txt
	@test $$(grep -c "^FAIL" $(TARGETS_BUILD)/bad/garbled.txt) -eq 7
	@echo "check_targets.py failed every check on the bad inputs, the missing ones and those of the wrong kind"

# A session must fail on a missing file, on a netlist with an unknown cell,
# on parasitics that name none of the top's nets with constraints that have no
# clock, and on a clock too short for the layout.
FLAT_BAD := $(TARGETS_BUILD)/flat_bad

# One functional session at the slow corner, on the top's placed netlist unless another is given:
# $(call flat_bad_session,NAME,SDC,PARTITION_NETLIST,TOP_SPEF,PORT_REFERENCE,TOP_NETLIST)
flat_bad_session = FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=$(2) FLAT_REPORT=$(FLAT_BAD)/$(1).txt \
	FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(call flat_libs,SS)" FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	FLAT_TOP_NETLIST=$(if $(6),$(6),$(FLAT_DRY_NETLIST)) FLAT_TOP_SPEF=$(4) FLAT_REFERENCE=$(5) \
	FLAT_PARTITION_NETLIST=$(3) FLAT_PARTITION_SPEF=$(call flat_spef,scu_partition,SS) \
	$(ROUTER_EXE) -exit -no_splash -threads $(TARGET_THREADS) scripts/flat_timing.tcl > $(FLAT_BAD)/$(1).log 2>&1

flat-timing-bad:
	test -s $(FLAT_DRY_NETLIST) || $(MAKE) --no-print-directory flat-timing-dry-run
	mkdir -p $(FLAT_BAD)
	! $(call flat_bad_session,missing,constraints/crewel_scu_func.sdc,$(call flat_netlist,scu_partition),tests/cases/missing.spef)
	grep "FAIL missing tests/cases/missing.spef" $(FLAT_BAD)/missing.txt
	sed '0,/ INVx1_ASAP7_75t_L /s// INVx1_ASAP7_75t_UNKNOWN /' $(call flat_netlist,scu_partition) > $(FLAT_BAD)/unknown_cell.v
	! cmp -s $(call flat_netlist,scu_partition) $(FLAT_BAD)/unknown_cell.v
	! $(call flat_bad_session,unknown_cell,constraints/crewel_scu_func.sdc,$(FLAT_BAD)/unknown_cell.v,$(call flat_spef,scu_partition,SS))
	grep "FAIL link" $(FLAT_BAD)/unknown_cell.txt
	! $(call flat_bad_session,broken,tests/cases/flat_no_clocks.sdc,$(call flat_netlist,scu_partition),$(call flat_spef,scu_partition,SS))
	grep "FAIL.*unannotated drivers.*no path for" $(FLAT_BAD)/broken.txt
	sed 's/-period 833.33/-period 600/' constraints/crewel_scu_func.sdc > $(FLAT_BAD)/short_clock.sdc
	! cmp -s constraints/crewel_scu_func.sdc $(FLAT_BAD)/short_clock.sdc
	! $(call flat_bad_session,short_clock,$(FLAT_BAD)/short_clock.sdc,$(call flat_netlist,scu_partition),)
	grep "FAIL setup" $(FLAT_BAD)/short_clock.txt
	test -n "$(call flat_reference,crewel_scu)" || { echo "the top's sign-off has not timed its layout"; false; }
	sed 's|\(get_clocks {clk}\].*-reference_pin \[get_pins {\)[^}]*|\1u_part0/u_in_port.fill[0]$$_DFF_P_/CLK|' \
		$(call flat_reference,crewel_scu)/func/SS/effective.sdc > $(FLAT_BAD)/partition_reference.sdc
	! $(call flat_bad_session,partition_reference,constraints/crewel_scu_func.sdc,$(call flat_netlist,scu_partition),$(call flat_spef,crewel_scu,SS),$(FLAT_BAD)/partition_reference.sdc,$(call flat_netlist,crewel_scu))
	grep "FAIL port reference u_part0/u_in_port.fill\[0\]\$$_DFF_P_/CLK lies in u_part0" $(FLAT_BAD)/partition_reference.txt
	@echo "the flat timing session failed the missing file, the broken inputs, the short clock and a partition's register as port reference"

# ALARM WIRE
# The constraints bound the wire from the monitor's alarm to the core's and
# the ring's synchronizers, but the pin is no start point, so sign-off times
# nothing there. This session gives it one, on the top's routed netlist and
# parasitics at SS, and holds both paths to the constraints' own figure.
ALARM_BUILD := $(TARGETS_BUILD)/alarm
ALARM_SDC := constraints/crewel_scu_func.sdc
alarm_bound = $(shell sed -n 's/^set_max_delay \([0-9.]*\) .*get_pins u_tvmon\/alarm.*/\1/p' $(1))

# $(call alarm_wire,REPORT,SDC)
alarm_wire = mkdir -p $(ALARM_BUILD); \
	test -n "$(ROUTER_EXE)" || { echo "the router is not installed"; false; }; \
	ALARM_CORNER=SS ALARM_REPORT=$(1) ALARM_BOUND_PS=$(or $(call alarm_bound,$(ALARM_SDC)),missing) ALARM_SDC=$(2) \
	ALARM_LEFS="$(FLAT_LEFS) $(PARTITION_VIEWS_DIR)/scu_partition.lef" \
	ALARM_LIBS="$(call flat_libs,SS) $(PARTITION_VIEWS_DIR)/scu_partition_SS.lib" \
	ALARM_NETLIST=$(call flat_netlist,crewel_scu) ALARM_SPEF=$(call flat_spef,crewel_scu,SS) \
	  $(ROUTER_EXE) -exit -no_splash -threads $(TARGET_THREADS) scripts/alarm_wire.tcl > $(1:.txt=.log) 2>&1; \
	test -s $(1) || echo "ALARM WIRE SS FAIL the session stopped, see $(1:.txt=.log)" > $(1); \
	cat $(1)

alarm-wire:
	@$(call alarm_wire,$(ALARM_BUILD)/alarm_wire.txt,$(ALARM_SDC))
	@head -1 $(ALARM_BUILD)/alarm_wire.txt | grep -q "^ALARM WIRE SS PASS"

# The constraints without their bound on the alarm, and a missing netlist,
# must each fail.
alarm-wire-bad:
	mkdir -p $(ALARM_BUILD)/bad
	grep -v "get_pins u_tvmon/alarm" $(ALARM_SDC) > $(ALARM_BUILD)/bad/no_bound.sdc
	! cmp -s $(ALARM_SDC) $(ALARM_BUILD)/bad/no_bound.sdc
	@$(call alarm_wire,$(ALARM_BUILD)/bad/no_bound.txt,$(ALARM_BUILD)/bad/no_bound.sdc)
	grep -q "^ALARM WIRE SS FAIL .*does not hold it" $(ALARM_BUILD)/bad/no_bound.txt
	@$(call alarm_wire,$(ALARM_BUILD)/bad/missing.txt,tests/cases/missing.sdc)
	grep -q "^ALARM WIRE SS FAIL missing tests/cases/missing.sdc" $(ALARM_BUILD)/bad/missing.txt
	@echo "the alarm wire check failed without the bound and without its constraints"
