# power-recovered revision: a copy of the sources at eight lanes under a top of its own,
# with the SRAM wrappers of eco/low_power.patch, whose macros are clocked only in
# cycles with an access. With BLOCK_POWER=low the copy, its netlist and its layout live
# in the revision's build folder.

LOW_POWER_PATCH := eco/low_power.patch

.PHONY: low-power-src low-power-lint low-power-bench

ifeq ($(BLOCK_POWER),low)
low-power-src: $(BUILD)/design.json $(BUILD)/files.f

$(BUILD)/design.json $(BUILD)/files.f &: $(LEVEL_INPUTS) $(LOW_POWER_PATCH) mk/low_power.mk \
  $(wildcard rtl/wide_sram/*.sv) mk/wide_sram.mk
	$(call LEVEL_COPY,$(BUILD))
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(BUILD)/src < $(LOW_POWER_PATCH)
	$(call LEVEL_RENAME,$(BUILD),$(TOP))
	$(call LEVEL_LISTS,$(BUILD),$(TOP))
	$(if $(filter wide,$(BLOCK_SRAM)),$(call WIDE_SRAM_LISTS,$(BUILD)))

low-power-lint: $(BUILD)/files.f
	$(call LEVEL_LINT,$(BUILD),$(TOP))

$(BUILD)/bench/obj/$(BENCH_TOP): $(BUILD)/files.f

low-power-bench: $(BUILD)/design.json $(BUILD)/files.f
	$(call LEVEL_BENCH,$(BUILD))

$(BUILD)/synth/$(TOP).v: $(BUILD)/files.f constraints/func.sdc tools/synth.tcl
	$(call SYNTH_RUN,$(BUILD)/files.f,$(BUILD)/synth,$(BUILD)/synth/stages)

# the reset check simulates the revision's own sources
CHECKS_RTL_FILES := $(BUILD)/files.f

# supply sources of the layout that sign-off reads, the timing ECO's included
BUMPS_DEF := $(BUILD)/layout/$(TOP).def

# the revision is fed at the 8-lane block's supply sources
DROP_BUMPS := signoff/lazulite_edm.bumps.toml
else
low-power-src low-power-lint low-power-bench:
	$(MAKE) --no-print-directory $@ BLOCK_POWER=low
endif

# drop-in check: the revision's hand-off LEF against that of release 1.2 (outline,
# every pin's direction, layer and shape), and its supply sources against the 8-lane
# block's
DROPIN_PINS := tests/cases/release12_pins.tsv
DROPIN_SOURCES := signoff/lazulite_edm.bumps.toml

.PHONY: dropin-check
ifeq ($(BLOCK_POWER),low)
dropin-check: $(BUILD)/handoff/$(TOP).lef $(BUILD)/layout/$(TOP).bumps.toml
	@status=0; \
	python3 scripts/dropin_check.py pins $(BUILD)/handoff/$(TOP).lef --reference $(DROPIN_PINS) || status=1; \
	python3 scripts/dropin_check.py sources $(DROPIN_SOURCES) $(BUILD)/layout/$(TOP).bumps.toml || status=1; \
	exit $$status
else
dropin-check:
	$(MAKE) --no-print-directory $@ BLOCK_POWER=low
endif
