# synthesis with gatesyn

SYNTH_OUT := $(BUILD)/synth
NUM_LANES ?= 8
SYNTH_STAGES ?= $(SYNTH_OUT)/stages

# $(1): file list, $(2): output folder, $(3): folder of the inner stages (none if empty),
# $(4): top module (default $(TOP)), which also names the netlist
define SYNTH_RUN
	@mkdir -p $(2)
	gatesyn tools/synth.tcl $(1) $(2) $(NUM_LANES) $(THREADS) $(or $(4),$(TOP)) $(3) 2>&1 | tee $(2)/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@grep -h 'FLOW-040' $(2)/synth.log
	@cat $(2)/vt.rpt
endef

.PHONY: synth
synth: $(SYNTH_OUT)/$(TOP).v

# the two-lane derivative's and the speed grade's netlists come from their own
# sources (mk/lanes2.mk, mk/grade.mk)
ifeq ($(TOP),$(BASE_TOP))
$(SYNTH_OUT)/$(TOP).v: rtl/files.f $(wildcard rtl/*.sv) constraints/func.sdc tools/synth.tcl
	$(call SYNTH_RUN,rtl/files.f,$(SYNTH_OUT),$(SYNTH_STAGES))
endif
