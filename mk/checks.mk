.PHONY: alarm-burst alarm-burst-bad alarm-reset alarm-reset-bad drc-windows drc-windows-bad check-partition-placed ci-equivalence equivalence-bad ci-early early-partition early-top early-bad four-state four-state-bad \
	scan-shift scan-shift-partition scan-shift-top scan-shift-routed scan-shift-routed-bad scan-shift-bad checks-bad

include tools/four_state.mk

CHECKS_BUILD := build/checks
CHECK_THREADS ?= $(NUM_CORES)
CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_,SEQ_$(vt)_SS_nldm_220123.lib \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz))

# PLACED PARTITION
# The last netlist and DEF of the CI flow, written from its database by the
# router. The flow's variables are read in recipes alone, because this file is
# read before the flow's.
CHECK_PARTITION_DB = $(PARTITION_RESULTS)/3_3_place_gp.odb
CHECK_PARTITION_NETLIST := $(CHECKS_BUILD)/partition/scu_partition.v
CHECK_PARTITION_DEF := $(CHECKS_BUILD)/partition/scu_partition.def

# Write a database as Verilog and DEF: $(call write_placed,DATABASE,VERILOG,DEF)
write_placed = test -n "$(ROUTER_EXE)" || { echo "the router is not installed"; false; }; \
	mkdir -p $(dir $(2)); \
	PLACED_DB=$(1) PLACED_VERILOG=$(2) PLACED_DEF=$(3) $(ROUTER_EXE) -exit -no_splash -threads 1 \
	scripts/write_placed.tcl > $(2).log 2>&1 || { tail -20 $(2).log; false; }

check-partition-placed:
	$(MAKE) --no-print-directory $(CHECK_PARTITION_DB)
	$(call write_placed,$(CHECK_PARTITION_DB),$(CHECK_PARTITION_NETLIST),$(CHECK_PARTITION_DEF))

# EQUIVALENCE
# The placed netlist with its chains stitched against the partition's RTL, in
# functional mode. Only a proof passes: a difference, no answer within the
# budget or a run that stops all fail.
ci-equivalence: check-partition-placed
	tools/equivalence.sh $(CHECKS_BUILD)/equivalence/partition scu_partition $(CHECK_PARTITION_NETLIST) \
		constraints/scu_partition_func.sdc $(CHECK_THREADS) $(PARTITION_RTL)

# The same proof must find a difference in a copy with one AND gate made an OR.
equivalence-bad: check-partition-placed
	mkdir -p $(CHECKS_BUILD)/equivalence
	sed '0,/ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(CHECK_PARTITION_NETLIST) > $(CHECKS_BUILD)/equivalence/one_gate_changed.v
	! cmp -s $(CHECK_PARTITION_NETLIST) $(CHECKS_BUILD)/equivalence/one_gate_changed.v
	status=0; tools/equivalence.sh $(CHECKS_BUILD)/equivalence/one_gate_changed scu_partition \
		$(CHECKS_BUILD)/equivalence/one_gate_changed.v constraints/scu_partition_func.sdc $(CHECK_THREADS) \
		$(PARTITION_RTL) || status=$$?; \
	test $$status -eq 1 && echo "equivalence found the changed gate"

# EARLY SIGN-OFF
# Constraints and taps of each level before routing. PARTIAL is the best
# verdict of an early run, and anything else fails.
early_signoff = signoff run $(1) -j $(CHECK_THREADS) --early $(2) --out $(3) > $(3).log 2>&1 \
	|| { tail -30 $(3).log; false; }; \
	tail -30 $(3).log; tail -1 $(3).log | grep -q "^SIGNOFF PARTIAL"

early-partition: check-partition-placed
	$(call early_signoff,signoff/scu_partition.toml,$(CHECK_PARTITION_DEF),$(CHECKS_BUILD)/early_partition)

# CI places no top, so its early run reads the synthesized netlist. That is
# built on the views that PARTITION_VIEW_DIR names, and those of the placed
# partition are made here when it names them. Give the placed DEF
# (TOP_EARLY_INPUT=build/crewel_scu/place/crewel_scu.def) to have the top's taps judged.
TOP_EARLY_INPUT ?= build/crewel_scu/synth/crewel_scu.v

early-top: check-partition-placed
	$(if $(filter $(PLACED_VIEWS),$(PARTITION_VIEW_DIR)),$(MAKE) --no-print-directory placed-partition-views)
	$(MAKE) --no-print-directory $(TOP_EARLY_INPUT)
	$(call early_signoff,signoff/crewel_scu.toml,$(TOP_EARLY_INPUT),$(CHECKS_BUILD)/early_top)

# The two runs are mostly one thread each, so they go side by side.
ci-early:
	$(MAKE) --no-print-directory -j 2 early-partition early-top

# The partition's DEF without its tap cells must fail the tap rule.
early-bad: check-partition-placed
	mkdir -p $(CHECKS_BUILD)/early_bad
	python3 scripts/remove_cells.py $(CHECK_PARTITION_DEF) TAPCELL_ASAP7_75t_L $(CHECKS_BUILD)/early_bad/no_taps.def
	! signoff run signoff/scu_partition.toml -j $(CHECK_THREADS) --early $(CHECKS_BUILD)/early_bad/no_taps.def \
		--out $(CHECKS_BUILD)/early_bad/run > $(CHECKS_BUILD)/early_bad/run.log 2>&1
	grep -q "^FAIL  placement" $(CHECKS_BUILD)/early_bad/run.log
	tail -1 $(CHECKS_BUILD)/early_bad/run.log | grep -q "^SIGNOFF FAIL"
	@echo "the early run failed the DEF without taps"

# CELL MODELS
CHECK_CELL_MODELS := $(CHECKS_BUILD)/cells/models.v

$(CHECK_CELL_MODELS): $(CHECK_LIBS)
	mkdir -p $(@D)
	$(call cell_models,$(CHECK_LIBS),$@)

# FOUR-STATE RESET
# The top's RTL and the partition's synthesized netlist start from X with
# both resets low and the clocks running. No control output may be unknown
# once the reset has acted, and the read-out buses must be zero.
FOUR_STATE_BUILD := $(CHECKS_BUILD)/four_state
FOUR_STATE_TOP_FILES := tb/tv_monitor_stim.sv $(sort $(wildcard rtl/*.sv)) ip/fakeregfile_128x64/fakeregfile_128x64.sv \
	tb/cells/icg_cell.sv ip/tv_monitor/tv_monitor.sv tests/four_state/crewel_scu_reset_tb.sv
FOUR_STATE_PARTITION_FILES = $(CHECK_CELL_MODELS) tb/cells/icg_cell.sv ip/fakeregfile_128x64/fakeregfile_128x64.sv \
	$(PARTITION_NETLIST) tests/four_state/scu_partition_reset_tb.sv

# Run a four-state bench: $(call four_state_run,NAME,TOP,FILES)
four_state_run = mkdir -p $(FOUR_STATE_BUILD); \
	printf '%s\n' +incdir+rtl $(3) > $(FOUR_STATE_BUILD)/$(1).f; \
	$(call four_state,$(FOUR_STATE_BUILD)/$(1).f,$(2),$(FOUR_STATE_BUILD)/$(1).log) \
	|| { grep -v warning $(FOUR_STATE_BUILD)/$(1).log | tail -20; false; }; \
	grep "^FOUR-STATE PASS" $(FOUR_STATE_BUILD)/$(1).log

four-state: $(CHECK_CELL_MODELS)
	$(MAKE) --no-print-directory $(PARTITION_NETLIST)
	$(call four_state_run,crewel_scu,crewel_scu_reset_tb,$(FOUR_STATE_TOP_FILES))
	$(call four_state_run,scu_partition,scu_partition_reset_tb,$(FOUR_STATE_PARTITION_FILES))

# A copy of the stream port whose credit register has lost its reset must fail.
FOUR_STATE_BAD_PORT := $(FOUR_STATE_BUILD)/bad/scu_in_port.sv

four-state-bad:
	mkdir -p $(FOUR_STATE_BUILD)/bad
	sed "/in_credit *<= 1'b0;/d" rtl/scu_in_port.sv > $(FOUR_STATE_BAD_PORT)
	! cmp -s rtl/scu_in_port.sv $(FOUR_STATE_BAD_PORT)
	! { $(call four_state_run,bad/crewel_scu,crewel_scu_reset_tb,$(subst rtl/scu_in_port.sv,$(FOUR_STATE_BAD_PORT),$(FOUR_STATE_TOP_FILES))); }
	grep -q "strm0_credit is unknown" $(FOUR_STATE_BUILD)/bad/crewel_scu.log
	@echo "the four-state run caught the credit register without reset"

# SCAN SHIFT
# Each chain is traced in the netlist, then shifted with scan_en high from an
# unknown start. The output must repeat the input after exactly the traced
# length, inverted where the chain holds an odd number of QN-only flops, and
# the chains together must hold every scan flop.
SCAN_BUILD := $(CHECKS_BUILD)/scan_shift
SCAN_COMMON_FILES := $(CHECK_CELL_MODELS) tb/cells/icg_cell.sv tests/scan_shift/tap_cell.sv \
	ip/fakeregfile_128x64/fakeregfile_128x64.sv
SCAN_BENCH_FILES := tests/scan_shift/scan_shift_driver.sv

# Trace, shift and compare: $(call scan_shift_run,NAME,TOP,NETLIST,TRACE_OPTIONS,FILES)
scan_shift_run = mkdir -p $(SCAN_BUILD); \
	python3 scripts/scan_chains.py $(3) $(4) --plusargs $(SCAN_BUILD)/$(1).plusargs > $(SCAN_BUILD)/$(1).trace \
	|| { cat $(SCAN_BUILD)/$(1).trace; false; }; \
	printf '%s\n' $(5) > $(SCAN_BUILD)/$(1).f; \
	$(call four_state,$(SCAN_BUILD)/$(1).f,$(2),$(SCAN_BUILD)/$(1).log,$(SCAN_BUILD)/$(1).plusargs) \
	|| { grep -v warning $(SCAN_BUILD)/$(1).log | tail -20; false; }; \
	python3 scripts/scan_chains.py $(3) $(4) --measured $(SCAN_BUILD)/$(1).log > $(SCAN_BUILD)/$(1).result; \
	status=$$?; cat $(SCAN_BUILD)/$(1).result; test $$status -eq 0

scan-shift-partition: check-partition-placed $(CHECK_CELL_MODELS)
	$(call scan_shift_run,scu_partition,scu_partition_scan_tb,$(CHECK_PARTITION_NETLIST),--chains 8,\
		$(SCAN_COMMON_FILES) $(CHECK_PARTITION_NETLIST) $(SCAN_BENCH_FILES) tests/scan_shift/scu_partition_scan_tb.sv)

# The top's chains run through its own segment and the eight partitions, whose
# module is the partition's placed netlist, and the ring chain stands alone.
CHECK_TOP_DB = $(TOP_RESULTS)/3_place.odb
CHECK_TOP_NETLIST := $(CHECKS_BUILD)/top/crewel_scu.v

scan-shift-top: check-partition-placed $(CHECK_CELL_MODELS)
	$(MAKE) --no-print-directory $(CHECK_TOP_DB)
	$(call write_placed,$(CHECK_TOP_DB),$(CHECK_TOP_NETLIST),$(CHECKS_BUILD)/top/crewel_scu.def)
	$(call scan_shift_run,crewel_scu,crewel_scu_scan_tb,$(CHECK_TOP_NETLIST),\
		--chains 8 --ring --block scu_partition=$(CHECK_PARTITION_NETLIST),\
		$(SCAN_COMMON_FILES) tb/tv_monitor_stim.sv ip/tv_monitor/tv_monitor.sv $(CHECK_PARTITION_NETLIST) \
		$(CHECK_TOP_NETLIST) $(SCAN_BENCH_FILES) tests/scan_shift/crewel_scu_scan_tb.sv)

# The top is shifted once its placed database exists.
scan-shift: scan-shift-partition
	$(if $(wildcard $(CHECK_TOP_DB)),$(MAKE) --no-print-directory scan-shift-top,@echo "the top is not placed: its chains are not shifted")

# ROUTED CHAINS
# After the clock tree the flow restitches the chains by clock leaf, so the
# routed netlists hold other chains than the placed ones. These are the
# netlists that each level's sign-off run wrote of its final layout.
SCAN_ROUTED_PARTITION := build/signoff/scu_partition/layout/final.v
SCAN_ROUTED_TOP := build/signoff/crewel_scu/layout/final.v
SCAN_ROUTED_DIR := routed

scan-shift-routed: $(CHECK_CELL_MODELS)
	@for netlist in $(SCAN_ROUTED_PARTITION) $(SCAN_ROUTED_TOP); do \
	  test -s $$netlist || { echo "SCAN FAIL $$netlist is missing: run each level's sign-off first"; exit 1; }; done
	mkdir -p $(SCAN_BUILD)/$(SCAN_ROUTED_DIR)
	$(call scan_shift_run,$(SCAN_ROUTED_DIR)/scu_partition,scu_partition_scan_tb,$(SCAN_ROUTED_PARTITION),--chains 8,\
		$(SCAN_COMMON_FILES) $(SCAN_ROUTED_PARTITION) $(SCAN_BENCH_FILES) tests/scan_shift/scu_partition_scan_tb.sv)
	$(call scan_shift_run,$(SCAN_ROUTED_DIR)/crewel_scu,crewel_scu_scan_tb,$(SCAN_ROUTED_TOP),\
		--chains 8 --ring --block scu_partition=$(SCAN_ROUTED_PARTITION),\
		$(SCAN_COMMON_FILES) tb/tv_monitor_stim.sv ip/tv_monitor/tv_monitor.sv $(SCAN_ROUTED_PARTITION) \
		$(SCAN_ROUTED_TOP) $(SCAN_BENCH_FILES) tests/scan_shift/crewel_scu_scan_tb.sv)

# A missing routed netlist, and a copy of the routed partition with one SI
# pin tied low, must each stop the routed shift.
SCAN_ROUTED_BAD := $(SCAN_BUILD)/routed_bad

scan-shift-routed-bad: $(CHECK_CELL_MODELS)
	mkdir -p $(SCAN_ROUTED_BAD)
	! $(MAKE) --no-print-directory scan-shift-routed SCAN_ROUTED_DIR=routed_bad/missing \
		SCAN_ROUTED_TOP=$(SCAN_ROUTED_BAD)/missing.v > $(SCAN_ROUTED_BAD)/missing.log 2>&1
	grep "^SCAN FAIL .*missing" $(SCAN_ROUTED_BAD)/missing.log
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_ROUTED_PARTITION) > $(SCAN_ROUTED_BAD)/scu_partition.v
	! cmp -s $(SCAN_ROUTED_PARTITION) $(SCAN_ROUTED_BAD)/scu_partition.v
	! $(MAKE) --no-print-directory scan-shift-routed SCAN_ROUTED_DIR=routed_bad/tied \
		SCAN_ROUTED_PARTITION=$(SCAN_ROUTED_BAD)/scu_partition.v > $(SCAN_ROUTED_BAD)/tied.log 2>&1
	grep "^FAIL" $(SCAN_ROUTED_BAD)/tied.log
	@echo "the routed scan shift caught the missing netlist and the broken link"

# A copy of the partition's netlist with one scan input tied low must fail
# both the trace and the shift.
SCAN_BAD_NETLIST := $(SCAN_BUILD)/bad/scu_partition.v

scan-shift-bad: check-partition-placed $(CHECK_CELL_MODELS)
	mkdir -p $(SCAN_BUILD)/bad
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(CHECK_PARTITION_NETLIST) > $(SCAN_BAD_NETLIST)
	! cmp -s $(CHECK_PARTITION_NETLIST) $(SCAN_BAD_NETLIST)
	! python3 scripts/scan_chains.py $(SCAN_BAD_NETLIST) --chains 8 > $(SCAN_BUILD)/bad/trace.log
	grep "^FAIL" $(SCAN_BUILD)/bad/trace.log
	python3 scripts/scan_chains.py $(CHECK_PARTITION_NETLIST) --chains 8 --plusargs $(SCAN_BUILD)/bad/plusargs > /dev/null
	printf '%s\n' $(SCAN_COMMON_FILES) $(SCAN_BAD_NETLIST) $(SCAN_BENCH_FILES) tests/scan_shift/scu_partition_scan_tb.sv \
		> $(SCAN_BUILD)/bad/files.f
	! $(call four_state,$(SCAN_BUILD)/bad/files.f,scu_partition_scan_tb,$(SCAN_BUILD)/bad/shift.log,$(SCAN_BUILD)/bad/plusargs)
	grep "SCAN-SHIFT FAIL" $(SCAN_BUILD)/bad/shift.log
	@echo "the scan shift caught the broken link"

# ALARM BURSTS
# Four one-period alarm pulses against a ring clock 0.2% slow, at 2,000
# phases: the sticky bit must be set by every burst. A copy of the alarm
# path whose edge count has two bits, as in release 1.2, must miss some.
ALARM_BURST_BUILD := $(CHECKS_BUILD)/alarm_burst
alarm_burst_run = mkdir -p $(ALARM_BURST_BUILD)/$(1); \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module alarm_burst_tb \
		--Mdir $(ALARM_BURST_BUILD)/$(1) -o tb rtl/scu_sync.sv $(2) rtl/scu_mon_if.sv tests/alarm_burst/alarm_burst_tb.sv \
		> $(ALARM_BURST_BUILD)/$(1)/build.log 2>&1 || { tail -20 $(ALARM_BURST_BUILD)/$(1)/build.log; false; }; \
	$(ALARM_BURST_BUILD)/$(1)/tb > $(ALARM_BURST_BUILD)/$(1).log 2>&1; \
	grep "^ALARM-BURST" $(ALARM_BURST_BUILD)/$(1).log

alarm-burst:
	@$(call alarm_burst_run,rtl,rtl/scu_alarm.sv) | tee /dev/stderr | grep -q "^ALARM-BURST PASS"

alarm-burst-bad:
	mkdir -p $(ALARM_BURST_BUILD)/bad
	sed 's/alarm_count <= count_next ^ (count_next >> 1);/alarm_count <= {1'"'"'b0, alarm_count[0], !alarm_count[1]};/' \
		rtl/scu_alarm.sv > $(ALARM_BURST_BUILD)/bad/scu_alarm.sv
	! cmp -s rtl/scu_alarm.sv $(ALARM_BURST_BUILD)/bad/scu_alarm.sv
	@$(call alarm_burst_run,two_bit,$(ALARM_BURST_BUILD)/bad/scu_alarm.sv) | grep -q "^ALARM-BURST FAIL"
	@echo "the burst check caught the two-bit edge count"

# ALARM COUNTER ACROSS CORE RESETS
# The top's RTL from X, idle, with ALARM read over the ring after core
# resets: one with the alarm low and the counter at zero, one that clears a
# counter of one, and one that ends with the alarm high. Every check must
# pass and the run must end in BENCH PASS. The sign-off's mutant check runs
# the same bench as an extra bench of the top. A copy of the alarm path whose
# alarm_previous keeps its value through the core reset must fail a check
# after a reset that ends with the alarm low.
ALARM_RESET_BUILD := $(CHECKS_BUILD)/alarm_reset
ALARM_RESET_BENCH := tests/alarm_reset/crewel_scu_alarm_reset_tb.sv
ALARM_RESET_NAME ?= rtl
ALARM_RESET_ALARM ?= rtl/scu_alarm.sv
ALARM_RESET_FILES = tb/tv_monitor_stim.sv $(subst rtl/scu_alarm.sv,$(ALARM_RESET_ALARM),$(sort $(wildcard rtl/*.sv))) \
	ip/fakeregfile_128x64/fakeregfile_128x64.sv tb/cells/icg_cell.sv ip/tv_monitor/tv_monitor.sv $(ALARM_RESET_BENCH)
ALARM_RESET_LOG = $(ALARM_RESET_BUILD)/$(ALARM_RESET_NAME).log
ALARM_RESET_BAD := $(ALARM_RESET_BUILD)/bad/scu_alarm.sv

alarm-reset:
	@mkdir -p $(ALARM_RESET_BUILD)
	@printf '%s\n' +incdir+rtl $(ALARM_RESET_FILES) > $(ALARM_RESET_BUILD)/$(ALARM_RESET_NAME).f
	@status=0; $(call four_state,$(ALARM_RESET_BUILD)/$(ALARM_RESET_NAME).f,crewel_scu_alarm_reset_tb,$(ALARM_RESET_LOG)) \
		|| status=$$?; grep "^BENCH" $(ALARM_RESET_LOG); echo "exit status $$status"; \
		test $$status -eq 0 && grep "^BENCH" $(ALARM_RESET_LOG) | tail -1 | grep -qx "BENCH PASS"

alarm-reset-bad:
	mkdir -p $(dir $(ALARM_RESET_BAD))
	sed "s/^\( *\)alarm_previous <= 1'b1;/\1;/" rtl/scu_alarm.sv > $(ALARM_RESET_BAD)
	! cmp -s rtl/scu_alarm.sv $(ALARM_RESET_BAD)
	! $(MAKE) --no-print-directory alarm-reset ALARM_RESET_NAME=bad ALARM_RESET_ALARM=$(ALARM_RESET_BAD)
	grep -q "^BENCH FAIL .*ALARM after a core reset with the alarm low and the counter at zero" $(ALARM_RESET_BUILD)/bad.log
	grep -q "^BENCH FAIL .*ALARM after that core reset ended with the alarm low" $(ALARM_RESET_BUILD)/bad.log
	@echo "the alarm reset bench caught alarm_previous without its reset"

# DRC DRAWS AND WINDOWS
# The sign-off run's drc draws a share of a level's windows, and each seed
# draws others. Further draws of the signed-off layouts are kept in
# build/signoff/drc_LEVEL_sN, and drc-windows says which tiles of each level
# all draws together held.
DRC_SEEDS ?= 2 3
DRC_LEVELS := scu_partition crewel_scu
drc_draws = $(sort $(wildcard build/signoff/drc_$(1)_s*/drc))

drc-draws-%:
	@for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$*.toml --only drc --seed $$seed -j $(CHECK_THREADS) --out build/signoff/drc_$*_s$$seed \
	    > build/signoff/drc_$*_s$$seed.log 2>&1; \
	  tail -1 build/signoff/drc_$*_s$$seed.log; \
	done

drc-windows:
	@for level in $(DRC_LEVELS); do \
	  $(PYTHON_EXE) scripts/drc_windows.py --drc build/signoff/$$level/drc $$(ls -d build/signoff/drc_$${level}_s*/drc 2>/dev/null) \
	    --def build/$$level/final/$$level.def > build/signoff/drc_windows_$$level.txt || { cat build/signoff/drc_windows_$$level.txt; exit 1; }; \
	  cat build/signoff/drc_windows_$$level.txt; \
	done

drc-windows-bad:
	mkdir -p build/signoff/drc_windows_bad
	! $(PYTHON_EXE) scripts/drc_windows.py --drc build/signoff/drc_windows_bad --def build/crewel_scu/final/crewel_scu.def \
		> build/signoff/drc_windows_bad.txt
	grep -q "^DRC WINDOWS FAIL: no window clips" build/signoff/drc_windows_bad.txt
	@echo "drc-windows-bad: a drc folder without clips fails"

checks-bad: alarm-burst-bad alarm-reset-bad drc-windows-bad equivalence-bad four-state-bad scan-shift-bad scan-shift-routed-bad alarm-wire-bad early-bad check-spares-bad placement-checks-bad
