# 1.5 GHz speed grade: a copy of the sources at eight lanes under a top of its own, so
# that its views are never taken for the 1.35 GHz block's. With BLOCK_MHZ=1500 the
# copy, its netlist and its layout live in the grade's build folder.

.PHONY: grade-src grade-lint grade-bench

ifeq ($(BLOCK_MHZ),1500)
grade-src: $(BUILD)/design.json $(BUILD)/files.f

$(BUILD)/design.json $(BUILD)/files.f &: $(LEVEL_INPUTS) mk/grade.mk
	$(call LEVEL_COPY,$(BUILD))
	$(call LEVEL_RENAME,$(BUILD),$(TOP))
	$(call LEVEL_LISTS,$(BUILD),$(TOP),$(CORE_PERIOD_NS))

grade-lint: $(BUILD)/files.f
	$(call LEVEL_LINT,$(BUILD),$(TOP))

$(BUILD)/bench/obj/$(BENCH_TOP): $(BUILD)/files.f

grade-bench: $(BUILD)/design.json $(BUILD)/files.f
	$(call LEVEL_BENCH,$(BUILD))

$(BUILD)/synth/$(TOP).v: $(BUILD)/files.f constraints/func.sdc tools/synth.tcl
	$(call SYNTH_RUN,$(BUILD)/files.f,$(BUILD)/synth,$(BUILD)/synth/stages)

# the reset check simulates the grade's own sources
CHECKS_RTL_FILES := $(BUILD)/files.f
else
grade-src grade-lint grade-bench:
	$(MAKE) --no-print-directory $@ BLOCK_MHZ=1500
endif
