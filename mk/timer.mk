# worst setup at SS and hold at FF of the layout in the sign-off timer and in the
# router's, on the parasitics that sign-off extracted; the router's session stands in
# tools/timer.mk

TIMER_OUT ?= $(BUILD)/timer
TIMER_PLATFORM ?= $(PLATFORM_OUT)
TIMER_DEF ?= $(BUILD)/layout/$(TOP).def
TIMER_PARASITICS ?= $(BUILD)/signoff/$(TOP)/parasitics
TIMER_SDC ?= constraints/func.sdc
TIMER_LIMIT ?= 1.0
TIMER_SECONDS ?= 1800
TIMER_OPENROAD ?= openroad -exit -no_init -no_splash -threads 4

# $(1): timer, $(2): the other timer, $(3): corner, $(4): session command, $(5): timer
# settings; sets failed to 1 when the session does not pass
define TIMER_SESSION
test -f $(TIMER_PARASITICS)/$(3).spef || { echo "FAIL timer $(1) $(3): no $(TIMER_PARASITICS)/$(3).spef"; failed=1; }; \
test -f $(TIMER_DEF) || { echo "FAIL timer $(1) $(3): no $(TIMER_DEF)"; failed=1; }; \
if [ $$failed -eq 0 ]; then \
  timeout $(TIMER_SECONDS) env TIMER=$(1) OTHER_TIMER=$(2) CORNER=$(3) TIMER_SETUP="$(5)" \
    PLATFORM_DIR=$(TIMER_PLATFORM) LAYOUT_DEF=$(TIMER_DEF) SPEF=$(TIMER_PARASITICS)/$(3).spef \
    FUNC_SDC=$(TIMER_SDC) TIMER_OUT=$(TIMER_OUT) $(4) scripts/timer_compare.tcl > $(TIMER_OUT)/$(1)_$(3).log 2>&1; \
  status=$$?; grep -h -E '^$(1) (setup|hold)|^FAIL' $(TIMER_OUT)/$(1)_$(3).log; \
  if [ $$status -ne 0 ] || ! grep -q '^timer compare: pass' $(TIMER_OUT)/$(1)_$(3).log; then \
    tail -n 5 $(TIMER_OUT)/$(1)_$(3).log; echo "FAIL timer $(1) $(3): exit $$status without a pass, see $(TIMER_OUT)/$(1)_$(3).log"; failed=1; \
  fi; \
fi
endef

.PHONY: timer-openroad timer-correlation

timer-openroad:
	@mkdir -p $(TIMER_OUT)
	@failed=0; \
	$(call TIMER_SESSION,openroad,router,SS,$(TIMER_OPENROAD)); \
	$(call TIMER_SESSION,openroad,router,FF,$(TIMER_OPENROAD)); \
	exit $$failed

# The router runs first and once more at the end, so that each timer also reports the
# other's worst path; its sessions take seconds.
timer-correlation:
	@rm -f $(TIMER_OUT)/*.txt $(TIMER_OUT)/*.rpt
	@status=0; \
	$(MAKE) --no-print-directory timer-router || status=1; \
	$(MAKE) --no-print-directory timer-openroad || status=1; \
	$(MAKE) --no-print-directory timer-router || status=1; \
	python3 scripts/timer_stages.py $(TIMER_OUT) --limit $(TIMER_LIMIT) || status=1; \
	exit $$status
