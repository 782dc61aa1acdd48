# SLVT cells of a layout by unit, path class and slack at one corner on sign-off's
# parasitics, with those that could take their LVT master back:
#   make vt-paths VT_DEF=.../lazulite_edm_low_power.def VT_SPEF=.../SS.spef
# and the SLVT cells of each stage of a flow run by unit, from its DEFs alone:
#   make vt-stages VT_STAGES=.../results/asap7/lazulite_edm_low_power/base

VT_CORNER ?= SS
VT_DEF ?= $(CHECKS_DEF)
VT_SPEF ?= $(call RELEASE_SPEF,$(VT_CORNER))
VT_OUT ?= $(BUILD)/vt
VT_REPORT ?= $(VT_OUT)/$(basename $(notdir $(VT_DEF)))_$(VT_CORNER).rpt
VT_TIMER ?= $(PATHS_TIMER)
VT_SLACK_FLOOR ?= 0

# LVT over SLVT delay at SS, the 95th and 99th percentile that make vt-delay-ratio gives
VT_DELAY_RATIOS ?= 1.40 1.83

VT_STAGES ?= $(CHECKS_RESULTS)/base
VT_STAGE_DEFS ?= $(wildcard $(addprefix $(VT_STAGES)/,3_place.def 4_cts.def 5_1_grt.def 6_final.def))

.PHONY: vt-paths vt-stages vt-delay-ratio

vt-paths:
	@$(call CHECKS_NEED,vt paths,$(VT_DEF))
	@$(call CHECKS_NEED,vt paths,$(VT_SPEF))
	@mkdir -p $(VT_OUT)
	@rm -f $(VT_REPORT) $(VT_REPORT).cells
	@failed=0; $(call CHECKS_SESSION,vt paths,$(basename $(VT_REPORT)).log,\
	  env CORNER=$(VT_CORNER) PLATFORM_DIR=$(CHECKS_PLATFORM) LAYOUT_DEF=$(VT_DEF) SPEF=$(VT_SPEF) \
	  FUNC_SDC=constraints/func.sdc SLACK_FLOOR=$(VT_SLACK_FLOOR) DELAY_RATIOS="$(VT_DELAY_RATIOS)" REPORT=$(VT_REPORT) $(VT_TIMER) scripts/vt_paths.tcl); \
	test -f $(VT_REPORT) && cat $(VT_REPORT); \
	exit $$failed

vt-stages:
	@test -n "$(VT_STAGE_DEFS)" || { echo "FAIL vt stages: no stage DEF in $(VT_STAGES)"; exit 1; }
	@mkdir -p $(VT_OUT)
	python3 scripts/vt_stages.py $(VT_STAGE_DEFS) --lef-dir $(CHECKS_PLATFORM)/lef --report $(VT_OUT)/vt_stages.rpt

vt-delay-ratio:
	python3 scripts/vt_delay_ratio.py $(CHECKS_PLATFORM)/lib/NLDM --corner $(VT_CORNER)
