# lazulite_edm: build, test and hand-off targets
# stage rules live in mk/ (open tools) and tools/ (the team's tools)

SHELL := /bin/bash
TOP := lazulite_edm
BUILD := build
THREADS ?= 8

.PHONY: all ci help
all: help

help:
	@echo "targets: lint bench bench-lanes synth floorplan place route checks signoff release handoff paths timer-correlation clock-levels sram-clocks model ci"

-include mk/*.mk
-include tools/*.mk
