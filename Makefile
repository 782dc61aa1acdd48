# lazulite_edm: build, test and hand-off targets
# stage rules live in mk/ (open tools) and tools/ (the team's tools)

SHELL := /bin/bash
THREADS ?= 8

# BLOCK_LANES=2 selects the two-lane derivative, with its own top, netlist and build
# folder; both blocks share the seven-layer platform
BLOCK_LANES ?= 8
ifeq ($(BLOCK_LANES),8)
TOP := lazulite_edm
BUILD := build
else ifeq ($(BLOCK_LANES),2)
TOP := lazulite_edm_2lane
BUILD := build/2lane
else
$(error BLOCK_LANES is 8 or 2, not $(BLOCK_LANES))
endif
PLATFORM_OUT := build/platform/asap7_7m

.PHONY: all ci help
all: help

help:
	@echo "targets: lint bench bench-lanes synth floorplan place route checks signoff release handoff paths timer-correlation clock-levels sram-clocks model ci"

-include mk/*.mk
-include tools/*.mk
