# the scan shift and reset simulations in poppy, four-state, and laypnr as the
# session of the layout checks in mk/checks.mk

CHECKS_OPENROAD = $(LAYPNR) -exit -no_init -threads 4
CHECKS_TIMER_SETUP = $(FLOW_TIMER_SETUP)
CHECKS_SIM_SECONDS ?= 1200
CHECKS_SIM := poppy sim --threads 4 -D LAZULITE_TOP=$(TOP)
CHECKS_MACRO_MODELS := $(wildcard sim/macros/*.sv)

# $(1): name, $(2): log, $(3): the line that passes, $(4): the simulation; sets failed
# to 1 when the run misses its pass line, ends with an error or runs out of time
define CHECKS_SIMULATE
timeout $(CHECKS_SIM_SECONDS) $(4) > $(2) 2>&1; status=$$?; \
grep -v -e 'warning' -e '^poppy:' -e '^ *Time:' -e '^ *$$' $(2); \
if [ $$status -eq 124 ]; then \
  echo "FAIL $(1): ran past $(CHECKS_SIM_SECONDS) s"; failed=1; \
elif [ $$status -ne 0 ] || ! grep -q '^$(3)$$' $(2); then \
  echo "FAIL $(1): exit $$status without $(3), see $(2)"; failed=1; \
else \
  echo "$(1): pass"; \
fi
endef

.PHONY: check-scan check-reset

# shift mode on the final netlist: every chain against the chain list
check-scan: check-cell-models
	@$(call CHECKS_NEED,scan,$(CHECKS_NETLIST))
	@$(call CHECKS_NEED,scan,$(CHECKS_CHAINS))
	@mkdir -p $(CHECKS_OUT)/scan
	python3 scripts/scan_chains.py $(CHECKS_CHAINS) --netlist $(CHECKS_NETLIST) > $(CHECKS_OUT)/scan/lengths.txt
	@failed=0; $(call CHECKS_SIMULATE,scan shift,$(CHECKS_OUT)/scan/sim.log,SCAN PASS,\
	  $(CHECKS_SIM) -f $(CHECKS_CELLS)/cells.f $(CHECKS_MACRO_MODELS) $(CHECKS_NETLIST) tests/cases/scan_shift_tb.sv \
	  -nospecify --top scan_shift_tb $$(cat $(CHECKS_OUT)/scan/lengths.txt)); \
	exit $$failed

# reset from all unknown, on the final netlist and on the RTL
check-reset: check-cell-models
	@$(call CHECKS_NEED,reset,$(CHECKS_NETLIST))
	@mkdir -p $(CHECKS_OUT)/reset
	@failed=0; $(call CHECKS_SIMULATE,reset netlist,$(CHECKS_OUT)/reset/netlist.log,RESET PASS,\
	  $(CHECKS_SIM) -f $(CHECKS_CELLS)/cells.f $(CHECKS_MACRO_MODELS) $(CHECKS_NETLIST) tests/cases/reset_x_tb.sv \
	  -nospecify --top reset_x_tb); \
	$(call CHECKS_SIMULATE,reset rtl,$(CHECKS_OUT)/reset/rtl.log,RESET PASS,\
	  $(CHECKS_SIM) $(shell sed -e 's,\(#\|//\).*,,' $(CHECKS_RTL_FILES)) $(CHECKS_MACRO_MODELS) $(wildcard sim/cells/*.sv) \
	  tests/cases/reset_x_tb.sv --top reset_x_tb); \
	exit $$failed
