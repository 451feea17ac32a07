.PHONY: signoff handoff views-top

# SIGN-OFF
# Every level from the checkout to GDS, the sign-off command on each, then our
# own checks. Every step runs, and the target fails after if any step failed.
SIGNOFF_STEPS ?= signoff-partition signoff-top flat-timing check-targets scan-shift four-state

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

# VIEWS OF THE BLOCK
# One corner a session, from constraints without the port drivers, as for the
# partition's views.
TOP_VIEWS_DIR := build/crewel_scu/views
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS_DIR)/crewel_scu,.lef _SS.lib _TT.lib _FF.lib)

$(TOP_VIEWS_DIR)/inputs.sha: build/crewel_scu/final/crewel_scu.gds FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ build/crewel_scu/final/crewel_scu.gds build/crewel_scu/final/crewel_scu.def $(TOP_SDC) \
		flow/crewel_scu/views.tcl -- "$(ROUTER_VERSION)"

$(TOP_VIEW_FILES) &: $(TOP_VIEWS_DIR)/inputs.sha
	mkdir -p $(TOP_VIEWS_DIR)/constraints
	grep -v set_driving_cell constraints/crewel_scu_func.sdc > $(TOP_VIEWS_DIR)/constraints/func.sdc
	for corner in SS TT FF; do \
		VIEW_CORNER=$$corner VIEW_SDC=$(CURDIR)/$(TOP_VIEWS_DIR)/constraints/func.sdc VIEW_DIR=$(CURDIR)/$(TOP_VIEWS_DIR) \
			$(TOP_LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/crewel_scu/views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner > $(TOP_VIEWS_DIR)/views_$$corner.log 2>&1 \
			|| { tail -20 $(TOP_VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done

views-top: $(TOP_VIEW_FILES)

# HAND-OFF
HANDOFF := build/handoff

# The partition's netlist and parasitics go with the block's, since the
# block's netlist instantiates it.
handoff: gds-top views-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/block $(HANDOFF)/monitor $(HANDOFF)/partition_budgets
	cp build/crewel_scu/final/crewel_scu.gds build/crewel_scu/final/crewel_scu.def $(HANDOFF)/block/
	cp build/crewel_scu/views/crewel_scu.lef build/crewel_scu/views/crewel_scu_*.lib $(HANDOFF)/block/
	cp build/crewel_scu/orfs/results/asap7/crewel_scu/base/6_final.v $(HANDOFF)/block/crewel_scu.v
	cp build/crewel_scu/orfs/results/asap7/crewel_scu/base/6_final.spef $(HANDOFF)/block/crewel_scu.spef
	cp constraints/crewel_scu_func.sdc constraints/crewel_scu_shift.sdc $(HANDOFF)/block/
	mkdir -p $(HANDOFF)/block/scu_partition
	cp build/scu_partition/orfs/results/asap7/scu_partition/base/6_final.v $(HANDOFF)/block/scu_partition/scu_partition.v
	cp build/scu_partition/orfs/results/asap7/scu_partition/base/6_final.spef $(HANDOFF)/block/scu_partition/scu_partition.spef
	cp ip/tv_monitor/tv_monitor.lef ip/tv_monitor/tv_monitor_*.lib ip/tv_monitor/tv_monitor.sv $(HANDOFF)/monitor/
	cp constraints/scu_partition_ports.sdc signoff/scu_partition.budget.toml $(HANDOFF)/partition_budgets/
	cd $(HANDOFF) && find . -type f | sort > MANIFEST
	@cat $(HANDOFF)/MANIFEST
