# the clk tree level by level at one corner: make clock-levels CLOCK_DEF=... CLOCK_SPEF=...
# an empty CLOCK_SPEF times a placed layout (such as 4_cts.def) on estimated wires

CLOCK_CORNER ?= SS
CLOCK_DEF ?= $(CHECKS_DEF)
CLOCK_SPEF ?= $(firstword $(wildcard $(BUILD)/signoff/$(TOP)/parasitics/$(CLOCK_CORNER).spef) $(CHECKS_SPEF))
CLOCK_REPORT ?= $(CHECKS_OUT)/clock_levels.rpt

.PHONY: clock-levels

clock-levels:
	@$(call CHECKS_NEED,clock levels,$(CLOCK_DEF))
	@$(if $(CLOCK_SPEF),$(call CHECKS_NEED,clock levels,$(CLOCK_SPEF)))
	@mkdir -p $(dir $(CLOCK_REPORT))
	@rm -f $(CLOCK_REPORT)
	@failed=0; $(call CHECKS_SESSION,clock levels,$(basename $(CLOCK_REPORT)).log,\
	  env CORNER=$(CLOCK_CORNER) PLATFORM_DIR=$(CHECKS_PLATFORM) LAYOUT_DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF) \
	  FUNC_SDC=constraints/func.sdc REPORT=$(CLOCK_REPORT) $(CHECKS_OPENROAD) scripts/clock_levels.tcl); \
	test -f $(CLOCK_REPORT) && cat $(CLOCK_REPORT); \
	exit $$failed

# the clock lead of each macro group over the registers, and its worst setup at SS
# into and out of the macros and hold at FF into them
SRAM_CLOCKS_REPORT ?= $(CHECKS_OUT)/sram_clocks

.PHONY: sram-clocks

sram-clocks:
	@$(call CHECKS_NEED,sram clocks,$(CLOCK_DEF))
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(SRAM_CLOCKS_REPORT)_*.rpt
	@failed=0; \
	for check in setup:SS hold:FF; do \
	  corner=$${check#*:}; check=$${check%:*}; \
	  spef=$(BUILD)/signoff/$(TOP)/parasitics/$$corner.spef; test -f $$spef || spef=$(CHECKS_SPEF); \
	  $(call CHECKS_SESSION,sram clocks,$(SRAM_CLOCKS_REPORT)_$$check.log,\
	    env CORNER=$$corner CHECK=$$check PLATFORM_DIR=$(CHECKS_PLATFORM) LAYOUT_DEF=$(CLOCK_DEF) SPEF=$$spef \
	    FUNC_SDC=constraints/func.sdc REPORT=$(SRAM_CLOCKS_REPORT)_$$check.rpt $(CHECKS_OPENROAD) scripts/sram_clocks.tcl); \
	  test -f $(SRAM_CLOCKS_REPORT)_$$check.rpt && cat $(SRAM_CLOCKS_REPORT)_$$check.rpt; \
	done; \
	exit $$failed
