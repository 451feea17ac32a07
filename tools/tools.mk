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


# REPAIR ON THE GLOBAL ROUTES
# The router's setup repair ends by sizing and buffering the whole design
# together, against crosstalk too, which no limit asks for: on the top it put
# 21,084 buffers on the read-out bus and took the worst slack from +16.7 to
# -65.1 ps. With -few_cells it changes the cells of failing paths alone.
export SCU_GLOBAL_ROUTE_REPAIR_OPTIONS := -few_cells
