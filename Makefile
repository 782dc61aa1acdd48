# lazulite_edm: build, test and hand-off targets
# stage rules live in mk/ (open tools) and tools/ (the team's tools)

SHELL := /bin/bash
THREADS ?= 8

# BLOCK_LANES=2 selects the two-lane derivative, BLOCK_MHZ=1500 the 1.5 GHz speed
# grade, BLOCK_POWER=low the power-recovered revision of the 8-lane block and
# BLOCK_SRAM=wide that revision with row staging and the return buffer in 256x256
# macros, each with its own top, netlist and build folder; every configuration
# shares the seven-layer platform
BASE_TOP := lazulite_edm
BLOCK_LANES ?= 8
BLOCK_MHZ ?= 1350
BLOCK_SRAM ?= narrow
ifeq ($(BLOCK_SRAM),wide)
BLOCK_POWER ?= low
endif
BLOCK_POWER ?= full
ifeq ($(BLOCK_LANES)-$(BLOCK_MHZ)-$(BLOCK_POWER)-$(BLOCK_SRAM),8-1350-full-narrow)
TOP := lazulite_edm
BUILD := build
else ifeq ($(BLOCK_LANES)-$(BLOCK_MHZ)-$(BLOCK_POWER)-$(BLOCK_SRAM),2-1350-full-narrow)
TOP := lazulite_edm_2lane
BUILD := build/2lane
else ifeq ($(BLOCK_LANES)-$(BLOCK_MHZ)-$(BLOCK_POWER)-$(BLOCK_SRAM),8-1500-full-narrow)
TOP := lazulite_edm_1500mhz
BUILD := build/1500mhz
else ifeq ($(BLOCK_LANES)-$(BLOCK_MHZ)-$(BLOCK_POWER)-$(BLOCK_SRAM),8-1350-low-narrow)
TOP := lazulite_edm_low_power
BUILD := build/low_power
else ifeq ($(BLOCK_LANES)-$(BLOCK_MHZ)-$(BLOCK_POWER)-$(BLOCK_SRAM),8-1350-low-wide)
TOP := lazulite_edm_wide_sram
BUILD := build/wide_sram
else
$(error BLOCK_LANES=$(BLOCK_LANES) with BLOCK_MHZ=$(BLOCK_MHZ), BLOCK_POWER=$(BLOCK_POWER) and BLOCK_SRAM=$(BLOCK_SRAM) is no configuration)
endif
export BLOCK_LANES BLOCK_MHZ BLOCK_POWER BLOCK_SRAM

# core clock and core port budgets (ps) of the configuration, which every constraint
# file reads; the period, its uncertainty and the bounds that follow it are derived there
export CORE_CLOCK_MHZ := $(BLOCK_MHZ)
ifeq ($(BLOCK_MHZ),1500)
export LINK_BUDGET_PS := 433.3
export AXI_BUDGET_PS := 297
export STREAM_BUDGET_PS := 270
else
export LINK_BUDGET_PS := 480
export AXI_BUDGET_PS := 330
export STREAM_BUDGET_PS := 300
endif
CORE_PERIOD_PS := $(shell awk 'BEGIN { printf "%.1f", 1e6 / $(CORE_CLOCK_MHZ) }')
CORE_PERIOD_NS := $(shell awk 'BEGIN { printf "%.4f", 1e3 / $(CORE_CLOCK_MHZ) }')

PLATFORM_OUT := build/platform/asap7_7m

.PHONY: all ci help
all: help

help:
	@echo "targets: lint bench bench-lanes synth floorplan place route checks signoff release handoff paths timer-correlation clock-levels sram-clocks model ci"

-include mk/*.mk
-include tools/*.mk
