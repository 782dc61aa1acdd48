# worst setup slack, failing endpoints and total negative slack of each path class
# at SS, on the parasitics that sign-off extracted; another layout or clock is given
# on the command line, such as the release layout at the 1.5 GHz grade's settings:
#   make path-classes BLOCK_MHZ=1500 CHECKS_DEF=.../lazulite_edm.def RELEASE_SPEF=.../SS.spef

CLASSES_CORNER ?= SS
CLASSES_DEF ?= $(CHECKS_DEF)
CLASSES_SPEF ?= $(call RELEASE_SPEF,$(CLASSES_CORNER))
CLASSES_OUT ?= $(BUILD)/classes
CLASSES_REPORT ?= $(CLASSES_OUT)/classes_$(CLASSES_CORNER)_$(CORE_CLOCK_MHZ)mhz.rpt

# sign-off's timer: the router's reads the port paths up to 38 ps apart from it
CLASSES_TIMER ?= $(PATHS_TIMER)

.PHONY: path-classes

path-classes:
	@$(call CHECKS_NEED,path classes,$(CLASSES_DEF))
	@$(call CHECKS_NEED,path classes,$(CLASSES_SPEF))
	@mkdir -p $(CLASSES_OUT)
	@rm -f $(CLASSES_REPORT) $(CLASSES_REPORT).paths
	@failed=0; $(call CHECKS_SESSION,path classes,$(basename $(CLASSES_REPORT)).log,\
	  env CORNER=$(CLASSES_CORNER) PATHS=$(RELEASE_PATHS) PLATFORM_DIR=$(CHECKS_PLATFORM) LAYOUT_DEF=$(CLASSES_DEF) \
	  SPEF=$(CLASSES_SPEF) FUNC_SDC=constraints/func.sdc REPORT=$(CLASSES_REPORT) $(CLASSES_TIMER) scripts/path_classes.tcl); \
	test -f $(CLASSES_REPORT) && cat $(CLASSES_REPORT); \
	exit $$failed
