.PHONY: cases bench bench-w8

BENCH_BUILD := build/bench
BENCH_RUNS := workload saturate latency alarm resets backpressure partial order wrap ring trim holdoff
BENCH_W8_RUN := workload
BENCH_PERIOD_NS := 0.83333
BENCH_JOBS ?= $(NUM_CORES)
BENCH_LOG_DIR = $(BENCH_BUILD)

# The monitor's model reads the stimulus package, so the package is compiled first.
BENCH_SOURCES := tb/tv_monitor_stim.sv $(sort $(wildcard rtl/*.sv)) ip/fakeregfile_128x64/fakeregfile_128x64.sv \
	tb/cells/icg_cell.sv ip/tv_monitor/tv_monitor.sv tb/scu_bank_check.sv tb/crewel_scu_tb.sv
BENCH_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl -Itb \
	--top-module crewel_scu_tb -j $(BENCH_JOBS)

# CASE FILES
cases:
	python3 model/gen_cases.py --out tests/cases

# BUILDS
$(BENCH_BUILD)/w16/Vcrewel_scu_tb: $(BENCH_SOURCES) rtl/scu_config.svh
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --Mdir $(@D) -o $(@F) $(BENCH_SOURCES) > $(BENCH_BUILD)/w16.build.log 2>&1 \
		|| { tail -30 $(BENCH_BUILD)/w16.build.log; false; }

$(BENCH_BUILD)/w8/Vcrewel_scu_tb: $(BENCH_SOURCES) rtl/scu_config.svh
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) +define+SCU_SCATTER_WIDTH=8 --Mdir $(@D) -o $(@F) $(BENCH_SOURCES) \
		> $(BENCH_BUILD)/w8.build.log 2>&1 || { tail -30 $(BENCH_BUILD)/w8.build.log; false; }

# RUNS
# A run passes only when its last line is BENCH PASS; every run goes ahead, and the target fails after.
bench_run = failed=0; \
	for run in $(2); do \
	  start=$$(date +%s%N); \
	  $(1) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_LOG_DIR)/$(3)$$run.log 2>&1; \
	  printf "%-14s %-11s %6d ms  %s\n" $$run "$$(grep -v "^- " $(BENCH_LOG_DIR)/$(3)$$run.log | tail -1)" \
	    $$(( ($$(date +%s%N) - start) / 1000000 )) "$$(grep -h '^FIGURE' $(BENCH_LOG_DIR)/$(3)$$run.log | tr '\n' ' ')"; \
	  grep -v "^- " $(BENCH_LOG_DIR)/$(3)$$run.log | tail -1 | grep -qx 'BENCH PASS' || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

bench: $(BENCH_BUILD)/w16/Vcrewel_scu_tb
	@$(call bench_run,$<,$(BENCH_RUNS),)

bench-w8: $(BENCH_BUILD)/w8/Vcrewel_scu_tb
	@$(call bench_run,$<,$(BENCH_W8_RUN),w8_)
