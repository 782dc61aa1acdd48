# synthesis with gatesyn

SYNTH_OUT := $(BUILD)/synth
NUM_LANES ?= 8
SYNTH_STAGES ?= $(SYNTH_OUT)/stages

.PHONY: synth
synth: $(SYNTH_OUT)/$(TOP).v

$(SYNTH_OUT)/$(TOP).v: rtl/files.f $(wildcard rtl/*.sv) constraints/func.sdc tools/synth.tcl
	@mkdir -p $(SYNTH_OUT)
	gatesyn tools/synth.tcl rtl/files.f $(SYNTH_OUT) $(NUM_LANES) $(THREADS) $(SYNTH_STAGES) 2>&1 | tee $(SYNTH_OUT)/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@grep -h 'FLOW-040' $(SYNTH_OUT)/synth.log
	@cat $(SYNTH_OUT)/vt.rpt
