# release: the whole sign-off of every configuration with the release bars, the
# hand-off views, the worst paths and the scan timing of every layout, the router's
# timer against sign-off's on the same parasitics. release-8lane takes the 8-lane
# block, release-2lane the two-lane derivative, release-1500mhz the speed grade,
# release-low-power the power-recovered revision and release-wide-sram its
# wide-memory derivative.

RELEASE_OUT := $(BUILD)/release
RELEASE_PATHS := 5

# the paths are timed on the parasitics that sign-off extracted, or on the flow's
# where sign-off has not run
RELEASE_PARASITICS = $(BUILD)/signoff/$(TOP)/parasitics
RELEASE_SPEF = $(if $(wildcard $(RELEASE_PARASITICS)/$(1).spef),$(RELEASE_PARASITICS)/$(1).spef,$(CHECKS_SPEF))

.PHONY: release release-8lane release-2lane release-1500mhz release-low-power release-wide-sram paths scan-timing clock-gate-case

# Each step runs whatever the one before gave, and any failure fails the target.

release:
	@status=0; \
	$(MAKE) --no-print-directory release-8lane || status=1; \
	$(MAKE) --no-print-directory release-2lane || status=1; \
	$(MAKE) --no-print-directory release-1500mhz || status=1; \
	$(MAKE) --no-print-directory release-low-power || status=1; \
	$(MAKE) --no-print-directory release-wide-sram || status=1; \
	exit $$status

release-8lane:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory paths || status=1; \
	$(MAKE) --no-print-directory scan-timing || status=1; \
	$(MAKE) --no-print-directory timer-correlation || status=1; \
	exit $$status

release-2lane:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base BLOCK_LANES=2 SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff BLOCK_LANES=2 || status=1; \
	$(MAKE) --no-print-directory paths BLOCK_LANES=2 || status=1; \
	$(MAKE) --no-print-directory scan-timing BLOCK_LANES=2 || status=1; \
	$(MAKE) --no-print-directory timer-correlation BLOCK_LANES=2 || status=1; \
	exit $$status

release-1500mhz:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base BLOCK_MHZ=1500 SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff BLOCK_MHZ=1500 || status=1; \
	$(MAKE) --no-print-directory paths BLOCK_MHZ=1500 || status=1; \
	$(MAKE) --no-print-directory scan-timing BLOCK_MHZ=1500 || status=1; \
	$(MAKE) --no-print-directory timer-correlation BLOCK_MHZ=1500 || status=1; \
	exit $$status

# the revision also holds its outline, pins and supply sources to the released block's
release-low-power:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base BLOCK_POWER=low SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff BLOCK_POWER=low || status=1; \
	$(MAKE) --no-print-directory dropin-check BLOCK_POWER=low || status=1; \
	$(MAKE) --no-print-directory paths BLOCK_POWER=low || status=1; \
	$(MAKE) --no-print-directory scan-timing BLOCK_POWER=low || status=1; \
	$(MAKE) --no-print-directory timer-correlation BLOCK_POWER=low || status=1; \
	exit $$status

release-wide-sram:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base $(WIDE_SRAM_LEVEL) SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff $(WIDE_SRAM_LEVEL) || status=1; \
	$(MAKE) --no-print-directory dropin-check $(WIDE_SRAM_LEVEL) || status=1; \
	$(MAKE) --no-print-directory paths $(WIDE_SRAM_LEVEL) || status=1; \
	$(MAKE) --no-print-directory scan-timing $(WIDE_SRAM_LEVEL) || status=1; \
	$(MAKE) --no-print-directory timer-correlation $(WIDE_SRAM_LEVEL) || status=1; \
	exit $$status

# Setup at SS and hold at FF, one corner a session, in the sign-off's timer on its
# parasitics, and held to the sign-off report's worst paths within half a picosecond.
# The router's timer reads outputs timed from a reference pin 17 to 38 ps worse and
# some inputs up to 0.9 ps apart (runs/shift-01.rst), so its list is only printed beside.
PATHS_TIMER ?= openroad -exit -no_init -no_splash -threads 4
PATHS_TOLERANCE := 0.5
PATHS_REPORT = $(BUILD)/signoff/$(TOP)/report.json

paths:
	@$(call CHECKS_NEED,worst paths,$(CHECKS_DEF))
	@$(call CHECKS_NEED,worst paths,$(PATHS_REPORT))
	@mkdir -p $(RELEASE_OUT)
	@failed=0; \
	$(call PATHS_SESSION,setup,SS,,$(PATHS_TIMER),) \
	$(call PATHS_SESSION,hold,FF,,$(PATHS_TIMER),) \
	$(call PATHS_SESSION,setup,SS,_router,$(CHECKS_OPENROAD),$(CHECKS_TIMER_SETUP)) \
	$(call PATHS_SESSION,hold,FF,_router,$(CHECKS_OPENROAD),$(CHECKS_TIMER_SETUP)) \
	cat $(RELEASE_OUT)/paths_setup_SS.rpt $(RELEASE_OUT)/paths_hold_FF.rpt 2>/dev/null; \
	$(call PATHS_COMPARE,setup,SS) \
	$(call PATHS_COMPARE,hold,FF) \
	exit $$failed

# $(1): check, $(2): corner, $(3): suffix of the report, $(4): session, $(5): timer settings
define PATHS_SESSION
$(call CHECKS_SESSION,worst paths $(1) $(2),$(RELEASE_OUT)/paths_$(1)_$(2)$(3).log,\
  env CORNER=$(2) CHECK=$(1) PATHS=$(RELEASE_PATHS) PLATFORM_DIR=$(CHECKS_PLATFORM) LAYOUT_DEF=$(CHECKS_DEF) \
  SPEF=$(call RELEASE_SPEF,$(2)) FUNC_SDC=constraints/func.sdc REPORT=$(RELEASE_OUT)/paths_$(1)_$(2)$(3).rpt TIMER_SETUP="$(5)" \
  $(4) scripts/worst_paths.tcl);
endef

# $(1): check, $(2): corner
define PATHS_COMPARE
python3 scripts/paths_compare.py $(RELEASE_OUT)/paths_$(1)_$(2).rpt $(PATHS_REPORT) --check $(1) --corner $(2) \
  --tolerance $(PATHS_TOLERANCE) --beside $(RELEASE_OUT)/paths_$(1)_$(2)_router.rpt | tee $(RELEASE_OUT)/paths_$(1)_$(2)_compare.txt; \
test $${PIPESTATUS[0]} -eq 0 || failed=1;
endef

# register clocks in both modes and every scan path in the shift mode, one mode and
# corner a session in the sign-off's timer, which reads the scan outputs as sign-off does
SCAN_TIMING_RUNS := func_SS func_FF shift_SS shift_FF

scan-timing:
	@$(call CHECKS_NEED,scan timing,$(CHECKS_DEF))
	@mkdir -p $(RELEASE_OUT)
	@failed=0; \
	$(foreach run,$(SCAN_TIMING_RUNS),$(call SCAN_TIMING_SESSION,$(firstword $(subst _, ,$(run))),$(lastword $(subst _, ,$(run))))) \
	cat $(foreach run,$(SCAN_TIMING_RUNS),$(RELEASE_OUT)/scan_$(run).rpt) 2>/dev/null; \
	exit $$failed

# $(1): mode, $(2): corner
define SCAN_TIMING_SESSION
$(call CHECKS_SESSION,scan timing $(1) $(2),$(RELEASE_OUT)/scan_$(1)_$(2).log,\
  env CORNER=$(2) MODE=$(1) MODE_SDC=constraints/$(1).sdc PLATFORM_DIR=$(CHECKS_PLATFORM) LAYOUT_DEF=$(CHECKS_DEF) \
  SPEF=$(call RELEASE_SPEF,$(2)) REPORT=$(RELEASE_OUT)/scan_$(1)_$(2).rpt $(PATHS_TIMER) scripts/scan_timing.tcl);
endef

# the small case of runs/shift-01.rst: the gated flop's rising clock and its SI checks
# under each way of holding the scan enable, in the sign-off's timer
clock-gate-case: platform
	LIB_DIR=$(CHECKS_PLATFORM)/lib/NLDM sta -no_init -no_splash -exit scripts/clock_gate_case.tcl
