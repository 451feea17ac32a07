.PHONY: check-spares check-spares-placed check-spares-bad

# SPARE CELLS
# Each level's placed and final layouts are held to the spare clusters that
# the floorplan made: the mix, the ties and the spread (a free NAND2, NOR2,
# inverter and flop within 40 um of every placed cell). The final layout must
# also keep every spare of the placed one, and the spares must make 1 to 2%
# of its cells, taps and fill aside; at placement the tree and the repairs
# have not yet added theirs, so the share is only printed there.
include flow/common/spares.mk

# The partition's abstract is the one that the top was built on
# (PARTITION_VIEW_DIR), which top.mk sets after this file is read.
SPARE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef) \
	$(PARTITION_LEF) ip/tv_monitor/tv_monitor.lef
SPARE_LIMIT_UM := 40
SPARE_SHARE_PCT := 1 2
SPARE_CHECK = python3 scripts/check_spares.py --lef $(SPARE_LEFS) --mix "$(SCU_SPARE_MIX)" \
	--ties $(SCU_SPARE_TIE_HIGH) $(SCU_SPARE_TIE_LOW) --limit $(SPARE_LIMIT_UM)
SPARE_PLACED_DEFS := build/scu_partition/place/scu_partition.def build/crewel_scu/place/crewel_scu.def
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

# The placed layouts alone, for a build that stops at placement.
check-spares-placed: $(SPARE_PLACED_DEFS) scripts/check_spares.py
	mkdir -p $(SPARE_WORK)
	@status=0; for level in scu_partition crewel_scu; do \
	  $(SPARE_CHECK) --level "$$level placed" --def build/$$level/place/$$level.def > $(SPARE_WORK)/$$level.placed.txt || status=1; \
	  cat $(SPARE_WORK)/$$level.placed.txt; \
	done; exit $$status

# BAD INPUTS
# Each level's placed layout is checked again with cells of some clusters cut
# out. Without the whole clusters it must fail on the spread and on nothing
# else. Without their flops it must fail on the spread of flops, and may fail
# on those clusters' mix, but the other kinds must still pass. The partition's
# clusters are close enough that the loss of any one leaves every cell within
# the limit, so its two north-west clusters go. The top loses the cluster east
# of the monitor.
SPARE_BAD := scu_partition:04+08 crewel_scu:05

# Cut and check the level:clusters in $$entry: $(call spare_bad,WHAT,PATTERN,MUST FAIL,MAY FAIL)
spare_bad = level=$${entry%%:*}; clusters=$${entry\#\#*:}; clusters=$${clusters//+/|}; \
	case=$(SPARE_WORK)/bad/$${level}_$(1); \
	grep -Ev "^ *- spare_c($$clusters)_$(2)" build/$$level/place/$$level.def > $$case.def; \
	cmp -s build/$$level/place/$$level.def $$case.def && { echo "check-spares-bad: nothing cut from $$level"; exit 1; }; \
	if $(SPARE_CHECK) --level "$$level without the $(1) of c$$clusters" --def $$case.def > $$case.txt; then \
	  cat $$case.txt; echo "check-spares-bad: $$level passed without the $(1) of c$$clusters"; exit 1; \
	fi; \
	cat $$case.txt; \
	grep -Eq "^FAIL ($(3)):" $$case.txt || { echo "check-spares-bad: $$level did not fail on $(3)"; exit 1; }; \
	! grep "^FAIL" $$case.txt | grep -Ev "^FAIL ($(4)):" || { echo "check-spares-bad: other failures"; exit 1; }

check-spares-bad: $(SPARE_PLACED_DEFS) scripts/check_spares.py
	mkdir -p $(SPARE_WORK)/bad
	@for entry in $(SPARE_BAD); do $(call spare_bad,clusters,,spread [a-zA-Z0-9]+,spread [a-zA-Z0-9]+); done
	@for entry in $(SPARE_BAD); do $(call spare_bad,flops,[0-9]*_sdfh,spread flop,spread flop|mix); done
	@echo "check-spares-bad: each level fails on the spread without some clusters, and on the flops' spread without their flops"
