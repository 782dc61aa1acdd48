# the power-recovered revision's RTL against that of revision 0x4C5A_0101 (build/eco),
# with the SRAM wrappers and the clock gate cell as the black boxes of tests/equiv_rtl.
# Both are elaborated alike, with source names, numbering and the top's name taken out,
# and the two netlists must be identical, which is sufficient for equivalence but
# proves nothing about a difference.

EQUIV_RTL_BOXES := tests/equiv_rtl/boxes.sv
EQUIV_RTL_WRAPPERS := sram_256x128 sram_256x64 sram_256x32 regfile_128x64

.PHONY: equiv-low-power-rtl equiv-low-power-rtl-fault

ifeq ($(BLOCK_POWER),low)
EQUIV_RTL_DIR := $(BUILD)/equiv_rtl

# $(1): file list, $(2): top, $(3): netlist written
define EQUIV_RTL_ELABORATE
	sed -e 's,\(#\|//\).*,,' -e '/^ *$$/d' $(foreach wrapper,$(EQUIV_RTL_WRAPPERS),-e '/\/$(wrapper)\.sv$$/d') $(1) > $(3).f
	test $$(wc -l < $(3).f) -eq $$(( $$(sed -e 's,\(#\|//\).*,,' -e '/^ *$$/d' $(1) | wc -l) - 4 )) \
	  || { echo "equiv-low-power-rtl: $(1) does not hold the four wrappers"; exit 1; }
	yosys -q -l $(3).log -p 'read_slang --allow-use-before-declare --ignore-assertions $(EQUIV_RTL_BOXES) -f $(3).f --top $(2); \
	  hierarchy -top $(2); proc; opt_clean; rename $(2) block; setattr -unset src; setattr -mod -unset src; \
	  rename -enumerate; stat; write_rtlil $(3)' > /dev/null
endef

# $(1): folder of the compared copy, $(2): its top
define EQUIV_RTL_COMPARE
	rm -rf $(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated
	mkdir -p $(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated
	$(call EQUIV_RTL_ELABORATE,build/eco/files.f,$(FROZEN_TOP),$(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated/reference.il)
	$(call EQUIV_RTL_ELABORATE,$(1)/files.f,$(2),$(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated/revision.il)
	@cells=$$(grep -c '^  cell ' $(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated/reference.il); \
	 if diff -q $(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated/reference.il $(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated/revision.il > /dev/null; then \
	   echo "equiv-low-power-rtl: $(1) identical to revision 0x4C5A_0101 outside the wrappers ($$cells cells)"; \
	 else \
	   echo "equiv-low-power-rtl: $(1) differs from revision 0x4C5A_0101 outside the wrappers:"; \
	   diff $(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated/reference.il $(EQUIV_RTL_DIR)/$(notdir $(1))_elaborated/revision.il | head -n 8; exit 1; \
	 fi
endef

build/eco/files.f:
	$(MAKE) --no-print-directory eco1-src BLOCK_POWER=full

equiv-low-power-rtl: $(BUILD)/files.f build/eco/files.f
	$(call EQUIV_RTL_COMPARE,$(BUILD),$(TOP))

# a copy whose index buffer reads while it writes must fail with a difference
equiv-low-power-rtl-fault: $(BUILD)/files.f build/eco/files.f
	rm -rf $(EQUIV_RTL_DIR)/changed && mkdir -p $(EQUIV_RTL_DIR)/changed
	cp -a $(BUILD)/src $(EQUIV_RTL_DIR)/changed/src
	$(call EDIT_ONCE,$(EQUIV_RTL_DIR)/changed/src/rtl/index_buffer.sv,s/read_pending <= index_read_valid & ~write;/read_pending <= index_read_valid;/,read_pending <= index_read_valid;)
	sed 's,^$(BUILD)/src/,$(EQUIV_RTL_DIR)/changed/src/,' $(BUILD)/files.f > $(EQUIV_RTL_DIR)/changed/files.f
	@$(MAKE) --no-print-directory equiv-rtl-compare-changed > $(EQUIV_RTL_DIR)/changed.log 2>&1; \
	 grep -A8 'differs from revision' $(EQUIV_RTL_DIR)/changed.log || \
	   { echo "equiv-low-power-rtl-fault: the changed copy gave no difference"; tail -n 5 $(EQUIV_RTL_DIR)/changed.log; exit 1; }

.PHONY: equiv-rtl-compare-changed
equiv-rtl-compare-changed:
	$(call EQUIV_RTL_COMPARE,$(EQUIV_RTL_DIR)/changed,$(TOP))
else
equiv-low-power-rtl equiv-low-power-rtl-fault:
	$(MAKE) --no-print-directory $@ BLOCK_POWER=low
endif
