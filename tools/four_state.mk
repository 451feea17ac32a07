# FOUR-STATE SIMULATION
# poppy compiles and runs at once, starts every register at X, and exits 1 on
# $error or a failed assertion.
FOUR_STATE_EXE := poppy
FOUR_STATE_SECONDS ?= 600

# Run TOP from a file list: $(call four_state,FILE_LIST,TOP,LOG,PLUSARG_FILE)
four_state = timeout $(FOUR_STATE_SECONDS) $(FOUR_STATE_EXE) sim -f $(1) $(if $(4),-f $(4)) --top $(2) --seed 1 \
	--threads 1 --build-threads $(CHECK_THREADS) -nospecify > $(3) 2>&1

# CELL MODELS
# Models without delays from the kit's Liberty, written by synthesis. Clock
# gates get none, so the project's model of the one in use is added.
cell_models = $(SYNTHESIS_EXE) models $(addprefix --lib ,$(1)) -o $(2) > $(2).log 2>&1 || { tail -20 $(2).log; false; }
