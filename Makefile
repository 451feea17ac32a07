SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

# Threads for every tool, pinned so that runs repeat.
NUM_CORES ?= 6
export NUM_CORES

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
