.PHONY: ci

# Steps of the landing check, in order; each prints PASS or FAIL and the last line counts them.
CI_STEPS ?= ci-signoff-function ci-partition ci-equivalence ci-early ci-floorplan-check four-state scan-shift alarm-burst alarm-reset alarm-reset-bad

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; tail -30 build/ci/$$step.log; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FUNCTION
# The partition's bench is the top's, so its function checks run once, at the top.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci-signoff-function:
	signoff run signoff/crewel_scu.toml --only $(CI_FUNCTION_CHECKS) -j $(NUM_CORES) --out build/ci/signoff_crewel_scu
	signoff run signoff/scu_partition.toml --only lock,design -j $(NUM_CORES) --out build/ci/signoff_scu_partition
