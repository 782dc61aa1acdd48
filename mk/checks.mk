# measurements of the final layout that sign-off does not make, all run by make checks;
# the two simulations stand in tools/checks.mk

CHECKS_OUT ?= $(BUILD)/checks
CHECKS_PLATFORM ?= $(PLATFORM_OUT)
CHECKS_RESULTS := $(BUILD)/flow/results/asap7/$(TOP)
CHECKS_SECONDS ?= 1800

# the layout that sign-off reads, with the netlist and parasitics of the same stage:
# the ECO's once it has run
CHECKS_DEF ?= $(BUILD)/layout/$(TOP).def
CHECKS_STAGE = $(CHECKS_RESULTS)/$(if $(wildcard $(CHECKS_RESULTS)/base/7_eco.def),eco,base)
CHECKS_NETLIST ?= $(CHECKS_STAGE)/6_final.v
CHECKS_SPEF ?= $(CHECKS_STAGE)/6_final.spef
# the chains are stitched after placement and again after the clock tree, so the
# newer listing is the one the netlist has
CHECKS_LISTINGS = $(wildcard $(CHECKS_RESULTS)/base/[34]_scan_chains.txt)
CHECKS_CHAINS ?= $(if $(CHECKS_LISTINGS),$(firstword $(shell ls -t $(CHECKS_LISTINGS))),$(CHECKS_RESULTS)/base/3_scan_chains.txt)

CHECKS_OPENROAD ?= openroad -exit -no_init -no_splash -threads 4
CHECKS_TIMER_SETUP ?=
CHECKS_RTL_FILES ?= rtl/files.f
CHECKS_CORNERS := SS TT FF
CHECKS_TARGETS := check-vt check-utilization check-grid-share check-clocks check-scan check-reset \
  check-hold-buffers check-spares

.PHONY: checks check-vt check-utilization check-grid-share check-clocks check-cell-models check-hold-buffers \
  check-spares

checks:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/results.txt
	@for target in $(CHECKS_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then result=pass; else result=fail; fi; \
	  echo "$$target $$result" >> $(CHECKS_OUT)/results.txt; \
	done
	@cat $(CHECKS_OUT)/results.txt
	@passed=$$(grep -c ' pass$$' $(CHECKS_OUT)/results.txt); failed=$$(grep -c ' fail$$' $(CHECKS_OUT)/results.txt); \
	  echo "checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# $(1): name of the check, $(2): log, $(3): the session, which must print the check's
# pass line and exit 0; sets failed to 1 otherwise
define CHECKS_SESSION
timeout $(CHECKS_SECONDS) $(3) > $(2) 2>&1; status=$$?; \
if [ $$status -eq 124 ]; then \
  echo "FAIL $(1): ran past $(CHECKS_SECONDS) s"; failed=1; \
elif [ $$status -ne 0 ] || ! grep -q "^$(1): pass" $(2); then \
  grep -h '^FAIL' $(2) || tail -n 5 $(2); \
  echo "FAIL $(1): exit $$status without a pass, see $(2)"; failed=1; \
fi
endef

define CHECKS_NEED
test -f $(2) || { echo "FAIL $(1): no $(2)"; exit 1; }
endef

check-vt:
	@$(call CHECKS_NEED,vt share,$(CHECKS_DEF))
	@mkdir -p $(CHECKS_OUT)
	python3 scripts/vt_share.py $(CHECKS_DEF) --limit 35 --report $(CHECKS_OUT)/vt_share.rpt

# limit for the next release, down from 17,282 in the release-1.0 clock tree layout, most of its cell growth after synthesis
HOLD_BUFFER_LIMIT = 6000

check-hold-buffers:
	@$(call CHECKS_NEED,hold buffers,$(CHECKS_DEF))
	@mkdir -p $(CHECKS_OUT)
	python3 scripts/hold_buffers.py $(CHECKS_DEF) --lef $(CHECKS_PLATFORM)/lef --limit $(HOLD_BUFFER_LIMIT) \
	  --report $(CHECKS_OUT)/hold_buffers.rpt

# spare cells of the plan: whole groups of eleven cells that make up at least 1% of the
# logic (the bisection sets the count), and the bound on the distance from logic to
# each spare type (um)
SPARE_LOGIC_SHARE = 1
SPARE_BOUND = 55

check-spares:
	@$(call CHECKS_NEED,spare cells,$(CHECKS_DEF))
	@mkdir -p $(CHECKS_OUT)
	python3 scripts/spare_cells.py $(CHECKS_DEF) --lef $(CHECKS_PLATFORM)/lef --logic-share $(SPARE_LOGIC_SHARE) \
	  --bound $(SPARE_BOUND) --report $(CHECKS_OUT)/spare_cells.rpt

# the synthesized netlist gives the macro count
CHECKS_SYNTH ?= $(BUILD)/synth/$(TOP).v

check-utilization:
	@$(call CHECKS_NEED,utilization,$(CHECKS_DEF))
	@$(call CHECKS_NEED,utilization,$(CHECKS_SYNTH))
	@mkdir -p $(CHECKS_OUT)
	@failed=0; $(call CHECKS_SESSION,utilization,$(CHECKS_OUT)/utilization.log,\
	  env PLATFORM_DIR=$(CHECKS_PLATFORM) LAYOUT_DEF=$(CHECKS_DEF) SYNTH_NETLIST=$(CHECKS_SYNTH) \
	  REPORT=$(CHECKS_OUT)/utilization.rpt \
	  $(CHECKS_OPENROAD) scripts/utilization.tcl); \
	test -f $(CHECKS_OUT)/utilization.rpt && cat $(CHECKS_OUT)/utilization.rpt; \
	exit $$failed

check-grid-share:
	@$(call CHECKS_NEED,grid share,$(CHECKS_DEF))
	@mkdir -p $(CHECKS_OUT)
	@failed=0; $(call CHECKS_SESSION,grid share,$(CHECKS_OUT)/grid_share.log,\
	  env PLATFORM_DIR=$(CHECKS_PLATFORM) LAYOUT_DEF=$(CHECKS_DEF) REPORT=$(CHECKS_OUT)/grid_share.rpt \
	  $(CHECKS_OPENROAD) scripts/check_grid_share.tcl); \
	test -f $(CHECKS_OUT)/grid_share.rpt && cat $(CHECKS_OUT)/grid_share.rpt; \
	exit $$failed

# one corner a session; the platform has a single set of extraction rules, so the
# parasitics are the same at every corner
check-clocks:
	@$(call CHECKS_NEED,clocks,$(CHECKS_DEF))
	@$(call CHECKS_NEED,clocks,$(CHECKS_SPEF))
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/clocks*.rpt
	@failed=0; \
	for corner in $(CHECKS_CORNERS); do \
	  $(call CHECKS_SESSION,clocks $$corner,$(CHECKS_OUT)/clocks_$$corner.log,\
	    env CORNER=$$corner PLATFORM_DIR=$(CHECKS_PLATFORM) LAYOUT_DEF=$(CHECKS_DEF) SPEF=$(CHECKS_SPEF) \
	    FUNC_SDC=constraints/func.sdc REPORT=$(CHECKS_OUT)/clocks_$$corner.rpt \
	    $(CHECKS_OPENROAD) scripts/clock_report.tcl); \
	done; \
	echo "clock arrival in ps at the register and macro clock pins of $(CHECKS_DEF)"; \
	cat $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/clocks_$(corner).rpt) 2>/dev/null | awk 'NR == 1 || $$1 != "corner"' | tee $(CHECKS_OUT)/clocks.rpt; \
	exit $$failed

# the platform's cell models carry RVT names only, so the LVT and SLVT cells get
# renamed copies; its stand-ins for the flops (dff.v, empty.v) are left out
CHECKS_CELLS := $(CHECKS_OUT)/cells

check-cell-models:
	@models="$$(ls $(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v 2>/dev/null)"; \
	  test -n "$$models" || { echo "FAIL cell models: none in $(CHECKS_PLATFORM)/verilog/stdcell"; exit 1; }; \
	  rm -rf $(CHECKS_CELLS); mkdir -p $(CHECKS_CELLS); \
	  for model in $$models; do \
	    cp $$model $(CHECKS_CELLS)/; \
	    for flavour in L SL; do \
	      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(CHECKS_CELLS)/$$(basename $$model .v)_$$flavour.v; \
	    done; \
	  done; \
	  ls $(CHECKS_CELLS)/*.v > $(CHECKS_CELLS)/cells.f
