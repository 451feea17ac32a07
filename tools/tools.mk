# SYNTHESIS
SYNTHESIS_EXE := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_VERSION := $(shell $(SYNTHESIS_EXE) --version 2>/dev/null)

# PLACE AND ROUTE
# The router takes OpenROAD's command line and Tcl, so the stock flow runs on it.
ROUTER_EXE := $(shell command -v laypnr)
ROUTER_VERSION := $(shell $(ROUTER_EXE) -version 2>/dev/null)

# Synthesize TOP into OUT_DIR: $(call synthesize,TOP,OUT_DIR,SDC,FILES,THREADS)
synthesize = $(SYNTHESIS_EXE) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3) $(5) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -30 $(2)/synth.log; false; }

# Synthesize a module onto the spare masters alone: $(call synthesize_spares,TOP,NETLIST,FILE,DONT_USE_LIST,LIBS)
synthesize_spares = $(SYNTHESIS_EXE) --top $(1) $(addprefix --lib ,$(5)) $$(sed 's/^/--dont-use /' $(4)) \
	--same-polarity --tie-cells $(SCU_SPARE_TIE_LOW) L $(SCU_SPARE_TIE_HIGH) H -o $(2) $(3) > $(2:.v=.log) 2>&1 \
	|| { tail -30 $(2:.v=.log); false; }
