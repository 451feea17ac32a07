# PROTOCOL MODELS
# Each verifier must end with "No error found" within five minutes. Rumur
# exits non-zero on an error, and a time-out counts as a failure.
MODEL_DIR := build/model
MODELS := scu_messages scu_retire_pipe
MODEL_THREADS := 4

.PHONY: model
model: $(foreach m,$(MODELS),$(MODEL_DIR)/$(m).log)

$(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	rm -f $@
	timeout 300 ./$< > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	grep -q "No error found" $@.part || { tail -n 60 $@.part; exit 1; }
	grep -A2 "State Space Explored" $@.part
	mv $@.part $@
