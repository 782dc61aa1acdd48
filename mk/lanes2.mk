# two-lane derivative: a copy of the sources at NUM_LANES 2, whose top carries a name of its own so
# that one chip database can hold it beside the eight-lane block

LANES2_COUNT := 2
LANES2_DIR := $(BUILD)/2lane
LANES2_SRC := $(LANES2_DIR)/src
LANES2_SYNTH := $(LANES2_DIR)/synth
LANES2_TOP := $(TOP)_2lane

.PHONY: 2lane-src 2lane-lint 2lane-bench 2lane-synth

2lane-src: $(LANES2_DIR)/design.json $(LANES2_DIR)/files.f

# the top file is renamed with its module, and the bench instance follows
$(LANES2_DIR)/design.json $(LANES2_DIR)/files.f &: $(LEVEL_INPUTS) mk/lanes2.mk
	$(call LEVEL_COPY,$(LANES2_DIR))
	$(call LEVEL_RENAME,$(LANES2_DIR),$(LANES2_TOP))
	$(call SET_NUM_LANES,$(LANES2_SRC)/rtl/$(LANES2_TOP).sv,$(LANES2_COUNT))
	$(call SET_NUM_LANES,$(LANES2_SRC)/tb/$(BENCH_TOP).sv,$(LANES2_COUNT))
	$(call LEVEL_LISTS,$(LANES2_DIR),$(LANES2_TOP))

2lane-lint: $(LANES2_DIR)/files.f
	$(call LEVEL_LINT,$(LANES2_DIR),$(LANES2_TOP))

$(LANES2_DIR)/bench/obj/$(BENCH_TOP): $(LANES2_DIR)/files.f

2lane-bench: $(LANES2_DIR)/design.json $(LANES2_DIR)/files.f
	$(call LEVEL_BENCH,$(LANES2_DIR))

2lane-synth: $(LANES2_SYNTH)/$(LANES2_TOP).v

$(LANES2_SYNTH)/$(LANES2_TOP).v: override NUM_LANES := $(LANES2_COUNT)
$(LANES2_SYNTH)/$(LANES2_TOP).v: $(LANES2_DIR)/files.f constraints/func.sdc tools/synth.tcl
	$(call SYNTH_RUN,$(LANES2_DIR)/files.f,$(LANES2_SYNTH),$(LANES2_SYNTH)/stages,$(LANES2_TOP))

# With BLOCK_LANES=2 the derivative is the block that the layout, checks and sign-off
# targets build, and its netlist is made by the rules above under the 8-lane names.
# The call runs every time and leaves the netlist alone when it is up to date.
ifeq ($(BLOCK_LANES),2)
$(BUILD)/synth/$(TOP).v: FORCE
	$(MAKE) --no-print-directory 2lane-synth BLOCK_LANES=8

FORCE:

# the reset check simulates the derivative's own sources
CHECKS_RTL_FILES := $(BUILD)/files.f
endif
