# the power-recovered revision's RTL against the 8-lane block's (rtl/),
# with the SRAM wrappers and the clock gate cell as the black boxes of tests/equiv_rtl,
# and the wide-memory derivative's RTL against the revision's, with row staging and
# the return buffer boxed as well. Both sides are elaborated alike, with source names,
# numbering and the top's name taken out, and the two netlists must be identical,
# which is sufficient for equivalence but proves nothing about a difference.

EQUIV_RTL_BOXES := tests/equiv_rtl/boxes.sv
EQUIV_RTL_WRAPPERS := sram_256x128 sram_256x64 sram_256x32 regfile_128x64

.PHONY: equiv-low-power-rtl equiv-low-power-rtl-fault equiv-wide-sram-rtl equiv-wide-sram-rtl-fault

ifeq ($(BLOCK_POWER)-$(BLOCK_SRAM),low-wide)
EQUIV_RTL_TARGET := equiv-wide-sram-rtl
EQUIV_RTL_REFERENCE := build/low_power/files.f
EQUIV_RTL_REFERENCE_TOP := lazulite_edm_low_power
EQUIV_RTL_AGAINST := the revision outside row staging, the return buffer and the wrappers
EQUIV_RTL_BOXED := $(EQUIV_RTL_WRAPPERS) sram_256x256 row_staging return_buffer
EQUIV_RTL_BOXED_FILES := 6
else
EQUIV_RTL_TARGET := equiv-low-power-rtl
EQUIV_RTL_REFERENCE := rtl/files.f
EQUIV_RTL_REFERENCE_TOP := $(BASE_TOP)
EQUIV_RTL_AGAINST := the 8-lane block outside the wrappers
EQUIV_RTL_BOXED := $(EQUIV_RTL_WRAPPERS)
EQUIV_RTL_BOXED_FILES := 4
endif

ifeq ($(BLOCK_POWER),low)
EQUIV_RTL_DIR := $(BUILD)/equiv_rtl

# the derivative's two units are boxed with the ports of rtl/wide_sram, so a port
# that the revision's unit lacks stops the elaboration
$(EQUIV_RTL_DIR)/unit_boxes.sv: rtl/wide_sram/row_staging.sv rtl/wide_sram/return_buffer.sv
	mkdir -p $(@D)
	for unit in $^; do echo '(* blackbox *)'; sed -n '/^module /,/^);/p' $$unit; echo 'endmodule'; echo; done > $@
	test $$(grep -c '^);' $@) -eq 2 || { echo "$@: no port list found"; rm -f $@; exit 1; }

ifeq ($(BLOCK_SRAM),wide)
EQUIV_RTL_BOXES += $(EQUIV_RTL_DIR)/unit_boxes.sv
endif

# $(1): file list, $(2): top, $(3): netlist written
define EQUIV_RTL_ELABORATE
	sed -e 's,\(#\|//\).*,,' -e '/^ *$$/d' $(foreach module,$(EQUIV_RTL_BOXED),-e '/\/$(module)\.sv$$/d') $(1) > $(3).f
	test $$(wc -l < $(3).f) -eq $$(( $$(sed -e 's,\(#\|//\).*,,' -e '/^ *$$/d' $(1) | wc -l) - $(EQUIV_RTL_BOXED_FILES) )) \
	  || { echo "$(EQUIV_RTL_TARGET): $(1) does not hold the $(EQUIV_RTL_BOXED_FILES) boxed units"; exit 1; }
	yosys -q -l $(3).log -p 'read_slang --allow-use-before-declare --ignore-assertions $(EQUIV_RTL_BOXES) -f $(3).f --top $(2); \
	  hierarchy -top $(2); proc; opt_clean; rename $(2) block; setattr -unset src; setattr -mod -unset src; \
	  rename -enumerate; stat; write_rtlil $(3)' > /dev/null
endef

# $(1): folder of the compared copy, $(2): its top
define EQUIV_RTL_COMPARE
	rm -rf $(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated
	mkdir -p $(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated
	$(call EQUIV_RTL_ELABORATE,$(EQUIV_RTL_REFERENCE),$(EQUIV_RTL_REFERENCE_TOP),$(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated/reference.il)
	$(call EQUIV_RTL_ELABORATE,$(1)/files.f,$(2),$(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated/revision.il)
	@cells=$$(grep -c '^  cell ' $(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated/reference.il); \
	 if diff -q $(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated/reference.il $(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated/revision.il > /dev/null; then \
	   echo "$(EQUIV_RTL_TARGET): $(1) identical to $(EQUIV_RTL_AGAINST) ($$cells cells)"; \
	 else \
	   echo "$(EQUIV_RTL_TARGET): $(1) differs from $(EQUIV_RTL_AGAINST):"; \
	   diff $(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated/reference.il $(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated/revision.il | head -n 8; exit 1; \
	 fi
endef

ifeq ($(BLOCK_SRAM),wide)
build/low_power/files.f:
	$(MAKE) --no-print-directory low-power-src BLOCK_POWER=low BLOCK_SRAM=narrow
endif

$(EQUIV_RTL_TARGET): $(BUILD)/files.f $(EQUIV_RTL_REFERENCE) $(filter $(EQUIV_RTL_DIR)/%,$(EQUIV_RTL_BOXES))
	$(call EQUIV_RTL_COMPARE,$(BUILD),$(TOP))

# a copy whose index buffer reads while it writes must fail with a difference
$(EQUIV_RTL_TARGET)-fault: $(BUILD)/files.f $(EQUIV_RTL_REFERENCE) $(filter $(EQUIV_RTL_DIR)/%,$(EQUIV_RTL_BOXES))
	rm -rf $(EQUIV_RTL_DIR)/changed && mkdir -p $(EQUIV_RTL_DIR)/changed
	cp -a $(BUILD)/src $(EQUIV_RTL_DIR)/changed/src
	$(call EDIT_ONCE,$(EQUIV_RTL_DIR)/changed/src/rtl/index_buffer.sv,s/read_pending <= index_read_valid & ~write;/read_pending <= index_read_valid;/,read_pending <= index_read_valid;)
	sed 's,^$(BUILD)/src/,$(EQUIV_RTL_DIR)/changed/src/,' $(BUILD)/files.f > $(EQUIV_RTL_DIR)/changed/files.f
	@$(MAKE) --no-print-directory equiv-rtl-compare-changed > $(EQUIV_RTL_DIR)/changed.log 2>&1; \
	 grep -A8 'differs from ' $(EQUIV_RTL_DIR)/changed.log || \
	   { echo "$@: the changed copy gave no difference"; tail -n 5 $(EQUIV_RTL_DIR)/changed.log; exit 1; }

.PHONY: equiv-rtl-compare-changed
equiv-rtl-compare-changed:
	$(call EQUIV_RTL_COMPARE,$(EQUIV_RTL_DIR)/changed,$(TOP))
endif

# each target runs in its own configuration
ifneq ($(BLOCK_POWER)-$(BLOCK_SRAM),low-wide)
equiv-wide-sram-rtl equiv-wide-sram-rtl-fault:
	$(MAKE) --no-print-directory $@ BLOCK_POWER=low BLOCK_SRAM=wide
endif
ifneq ($(BLOCK_POWER)-$(BLOCK_SRAM),low-narrow)
equiv-low-power-rtl equiv-low-power-rtl-fault:
	$(MAKE) --no-print-directory $@ BLOCK_POWER=low BLOCK_SRAM=narrow
endif
