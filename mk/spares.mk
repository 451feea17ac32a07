.PHONY: check-spares check-spares-bad

# SPARE CELLS
# Each level's placed and final layouts are held to the spare clusters that
# the floorplan made: the mix, the ties and the spread (every placed standard
# cell within 40 um of a cluster). The final layout must also keep every
# spare of the placed one, and the spares must make 1 to 2% of its cells,
# taps and fill aside; at placement the tree and the repairs have not yet
# added theirs, so the share is only printed there.
include flow/common/spares.mk

SPARE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef) \
	$(PARTITION_VIEWS_DIR)/scu_partition.lef ip/tv_monitor/tv_monitor.lef
SPARE_LIMIT_UM := 40
SPARE_SHARE_PCT := 1 2
SPARE_CHECK = python3 scripts/check_spares.py --lef $(SPARE_LEFS) --mix "$(SCU_SPARE_MIX)" \
	--ties $(SCU_SPARE_TIE_HIGH) $(SCU_SPARE_TIE_LOW) --limit $(SPARE_LIMIT_UM)
SPARE_DEFS := build/scu_partition/place/scu_partition.def build/scu_partition/final/scu_partition.def \
	build/crewel_scu/place/crewel_scu.def build/crewel_scu/final/crewel_scu.def
SPARE_WORK := build/spares

# The spares' power comes from each sign-off run's table by instance, which
# the run writes as it goes.
build/signoff/%/power/instances.tsv: build/signoff/%/report.json
	@test -s $@ || { echo "$@ is missing, though the sign-off run finished"; false; }

$(SPARE_WORK)/scu_partition.txt: build/scu_partition/place/scu_partition.def build/scu_partition/final/scu_partition.def \
	build/signoff/scu_partition/power/instances.tsv
$(SPARE_WORK)/crewel_scu.txt: build/crewel_scu/place/crewel_scu.def build/crewel_scu/final/crewel_scu.def \
	build/signoff/crewel_scu/power/instances.tsv
$(SPARE_WORK)/%.txt: scripts/check_spares.py flow/common/spares.mk $(PARTITION_VIEWS_DIR)/scu_partition.lef
	mkdir -p $(@D)
	$(SPARE_CHECK) --level "$* placed" --def build/$*/place/$*.def > $@.tmp || { cat $@.tmp; false; }
	$(SPARE_CHECK) --level "$* final" --def build/$*/final/$*.def --placed build/$*/place/$*.def \
		--share $(SPARE_SHARE_PCT) --power build/signoff/$*/power/instances.tsv >> $@.tmp \
		|| { cat $@.tmp; false; }
	mv $@.tmp $@

check-spares: $(SPARE_WORK)/scu_partition.txt $(SPARE_WORK)/crewel_scu.txt
	@cat $^

# The same check on each level's placed layout with one cluster taken out: a
# corner cluster of the partition and a cluster of the top's south band. Each
# must fail on the spread alone.
SPARE_BAD_CLUSTERS := scu_partition:00 crewel_scu:13

check-spares-bad: $(SPARE_DEFS) scripts/check_spares.py
	mkdir -p $(SPARE_WORK)/bad
	@for entry in $(SPARE_BAD_CLUSTERS); do \
	  level=$${entry%%:*}; cluster=$${entry##*:}; \
	  grep -v "^ *- spare_c$${cluster}_" build/$$level/place/$$level.def > $(SPARE_WORK)/bad/$$level.def; \
	  if $(SPARE_CHECK) --level "$$level without cluster c$$cluster" --def $(SPARE_WORK)/bad/$$level.def \
	      > $(SPARE_WORK)/bad/$$level.txt; then \
	    cat $(SPARE_WORK)/bad/$$level.txt; echo "check-spares-bad: $$level passed without cluster c$$cluster"; exit 1; \
	  fi; \
	  cat $(SPARE_WORK)/bad/$$level.txt; \
	  grep -q "^FAIL spread" $(SPARE_WORK)/bad/$$level.txt || { echo "check-spares-bad: $$level failed, but not on the spread"; exit 1; }; \
	  ! grep "^FAIL" $(SPARE_WORK)/bad/$$level.txt | grep -v "^FAIL spread" || { echo "check-spares-bad: other failures"; exit 1; }; \
	done
	@echo "check-spares-bad: each level fails on the spread without one cluster"
