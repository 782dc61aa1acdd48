# release: the whole sign-off of every configuration with the release bars, the
# hand-off views and the worst paths of every layout, the router's timer against
# sign-off's on the same parasitics, and the 8-lane RTL against the frozen RTL.
# release-8lane takes release 1.2 and the change of release 1.3 on its layout, and
# release-2lane the two-lane derivative.

RELEASE_OUT := $(BUILD)/release
RELEASE_PATHS := 5

# the paths are timed on the parasitics that sign-off extracted, or on the flow's
# where sign-off has not run
RELEASE_PARASITICS = $(BUILD)/signoff/$(TOP)/parasitics
RELEASE_SPEF = $(if $(wildcard $(RELEASE_PARASITICS)/$(1).spef),$(RELEASE_PARASITICS)/$(1).spef,$(CHECKS_SPEF))

.PHONY: release release-8lane release-2lane paths

# each step runs whatever the one before gave, and any failure fails the target
release:
	@status=0; \
	$(MAKE) --no-print-directory release-8lane || status=1; \
	$(MAKE) --no-print-directory release-2lane || status=1; \
	exit $$status

release-8lane:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_OUT=$(ECO1_DIR)/handoff HANDOFF_DEF=$(ECO1_LAYOUT)/$(TOP).def \
	  HANDOFF_GDS=$(ECO1_LAYOUT)/$(TOP).gds || status=1; \
	$(MAKE) --no-print-directory paths || status=1; \
	$(MAKE) --no-print-directory paths RELEASE_OUT=$(ECO1_DIR)/release CHECKS_DEF=$(ECO1_LAYOUT)/$(TOP).def \
	  RELEASE_PARASITICS=$(BUILD)/signoff/$(TOP)_eco1/parasitics || status=1; \
	$(MAKE) --no-print-directory timer-correlation || status=1; \
	$(MAKE) --no-print-directory equiv-frozen || status=1; \
	exit $$status

release-2lane:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base BLOCK_LANES=2 SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff BLOCK_LANES=2 || status=1; \
	$(MAKE) --no-print-directory paths BLOCK_LANES=2 || status=1; \
	exit $$status

# setup at SS and hold at FF, one corner a session
paths:
	@$(call CHECKS_NEED,worst paths,$(CHECKS_DEF))
	@mkdir -p $(RELEASE_OUT)
	@failed=0; \
	$(call CHECKS_SESSION,worst paths setup SS,$(RELEASE_OUT)/paths_setup_SS.log,\
	  env CORNER=SS CHECK=setup PATHS=$(RELEASE_PATHS) PLATFORM_DIR=$(CHECKS_PLATFORM) LAYOUT_DEF=$(CHECKS_DEF) \
	  SPEF=$(call RELEASE_SPEF,SS) FUNC_SDC=constraints/func.sdc REPORT=$(RELEASE_OUT)/paths_setup_SS.rpt \
	  $(CHECKS_OPENROAD) scripts/worst_paths.tcl); \
	$(call CHECKS_SESSION,worst paths hold FF,$(RELEASE_OUT)/paths_hold_FF.log,\
	  env CORNER=FF CHECK=hold PATHS=$(RELEASE_PATHS) PLATFORM_DIR=$(CHECKS_PLATFORM) LAYOUT_DEF=$(CHECKS_DEF) \
	  SPEF=$(call RELEASE_SPEF,FF) FUNC_SDC=constraints/func.sdc REPORT=$(RELEASE_OUT)/paths_hold_FF.rpt \
	  $(CHECKS_OPENROAD) scripts/worst_paths.tcl); \
	cat $(RELEASE_OUT)/paths_setup_SS.rpt $(RELEASE_OUT)/paths_hold_FF.rpt 2>/dev/null; \
	exit $$failed
