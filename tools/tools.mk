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

