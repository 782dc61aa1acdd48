# release 1.3: the functional change as patches on copies of the frozen sources

ECO1_DIR := $(BUILD)/eco
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_RTL_PATCH := eco/rtl.patch
ECO1_BENCH_PATCH := eco/bench.patch

# the bench patch is part of the change, so a missing one stops the copy
ECO1_BENCH_REQUIRED ?= 1

# design.json with every path under rtl/, tb/ and model/ moved into the copy
define ECO1_DESIGN
import json
import os
import sys

source, copy, target = sys.argv[1:4]
top = sys.argv[4] if len(sys.argv) > 4 else None
period = float(sys.argv[5]) if len(sys.argv) > 5 else None
folders = ("rtl/", "tb/", "model/")


def moved(value):
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, str) and value.startswith(folders):
        path = os.path.join(copy, value)
        if not os.path.exists(path):
            sys.exit(f"eco: {value} of {source} is not in {copy}")
        return path
    return value


with open(source) as handle:
    design = json.load(handle)

# a renamed top brings its file, named after it
if top and top != design["top"]:
    old_file = f"rtl/{design['top']}.sv"
    if old_file not in design["files"]:
        sys.exit(f"eco: {old_file} is not among the files of {source}")
    design["files"] = [f"rtl/{top}.sv" if name == old_file else name for name in design["files"]]
    design["top"] = top

# a speed grade runs the core clock at its own period
if period:
    cores = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(cores) != 1:
        sys.exit(f"eco: {source} has no single clk entry")
    cores[0]["period_ns"] = period
    cores[0]["target_ns"] = period

with open(target, "w") as handle:
    json.dump(moved(design), handle, indent=2)
    handle.write("\n")
endef
export ECO1_DESIGN

.PHONY: eco1-src eco1-lint eco1-bench eco1-synth eco1-registers

eco1-src: $(ECO1_DIR)/design.json $(ECO1_DIR)/files.f

# Copies live in a folder of their own, with the sources in src/ and the file list and design.json
# beside them. $(1): folder of the copy.
define ECO1_COPY
	rm -rf $(1)/src $(1)/design.json $(1)/files.f
	mkdir -p $(1)/src
	cp -a rtl tb model $(1)/src/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1)/src < $(ECO1_RTL_PATCH)
	@if test -f $(ECO1_BENCH_PATCH); then \
	  echo "patch -p1 -d $(1)/src < $(ECO1_BENCH_PATCH)"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1)/src < $(ECO1_BENCH_PATCH); \
	elif test "$(ECO1_BENCH_REQUIRED)" = 1; then \
	  echo "eco: $(ECO1_BENCH_PATCH) is missing"; exit 1; \
	else \
	  echo "eco: no $(ECO1_BENCH_PATCH) yet, so the copy keeps the frozen bench and model"; \
	fi
endef

# $(1): folder of the copy, $(2): its top, $(3): period of clk in ns if not the frozen one
define ECO1_LISTS
	sed 's,^rtl/,$(1)/src/rtl/,' $(1)/src/rtl/files.f > $(1)/files.f
	python3 -c "$$ECO1_DESIGN" design.json $(1)/src $(1)/design.json $(2) $(3)
endef

# a copy under a top of its own: the top file is renamed with its module, and the
# bench instance follows; $(1): folder of the copy, $(2): its top
define ECO1_RENAME
	mv $(1)/src/rtl/$(FROZEN_TOP).sv $(1)/src/rtl/$(2).sv
	$(call EDIT_ONCE,$(1)/src/rtl/$(2).sv,s/^module $(FROZEN_TOP) /module $(2) /,^module $(2) )
	$(call EDIT_ONCE,$(1)/src/rtl/files.f,s|^rtl/$(FROZEN_TOP)\.sv$$|rtl/$(2).sv|,^rtl/$(2)\.sv$$)
	$(call EDIT_ONCE,$(1)/src/tb/$(BENCH_TOP).sv,s/^  $(FROZEN_TOP) dut /  $(2) dut /,^  $(2) dut )
endef

# lint of a copy as the bench builds it, with the macro and cell models; $(1): folder, $(2): top
define ECO1_LINT
	verilator --lint-only -Wall --top-module $(2) -f $(1)/files.f $(BENCH_MODELS)
endef

# the bench of mk/bench.mk on a copy; $(1): folder of the copy
define ECO1_BENCH
	$(MAKE) --no-print-directory bench BENCH_DIR=$(1)/bench BENCH_RTL="-f $(1)/files.f" \
	  BENCH_SOURCES="$(addprefix $(1)/src/,$(BENCH_SOURCES))"
endef

$(ECO1_DIR)/design.json $(ECO1_DIR)/files.f &: design.json rtl/files.f $(wildcard rtl/*.sv tb/*.sv model/*.sv) \
  $(ECO1_RTL_PATCH) $(wildcard $(ECO1_BENCH_PATCH)) mk/eco.mk
	$(call ECO1_COPY,$(ECO1_DIR))
	$(call ECO1_LISTS,$(ECO1_DIR),$(TOP))

eco1-lint: $(ECO1_DIR)/files.f
	$(call ECO1_LINT,$(ECO1_DIR),$(TOP))

# the binary is rebuilt whenever the copy is
$(ECO1_DIR)/bench/obj/$(BENCH_TOP): $(ECO1_DIR)/files.f

eco1-bench: $(ECO1_DIR)/design.json $(ECO1_DIR)/files.f
	$(call ECO1_BENCH,$(ECO1_DIR))

eco1-synth: $(ECO1_SYNTH)/$(TOP).v

$(ECO1_SYNTH)/$(TOP).v: $(ECO1_DIR)/files.f constraints/func.sdc tools/synth.tcl
	$(call SYNTH_RUN,$(ECO1_DIR)/files.f,$(ECO1_SYNTH),$(ECO1_SYNTH)/stages)

# registers of the patched synthesis against those of the frozen RTL, whose netlist
# only needs to exist
ECO1_BASE_NETLIST := $(BUILD)/synth/$(TOP).v
ECO1_FLOPS := sed -n 's/^ *[A-Za-z0-9]*DFF[A-Za-z0-9_]* \(\S*\) .*/\1/p'

eco1-registers: $(ECO1_SYNTH)/$(TOP).v | $(ECO1_BASE_NETLIST)
	@$(ECO1_FLOPS) $(ECO1_BASE_NETLIST) | sort > $(ECO1_DIR)/registers.base
	@$(ECO1_FLOPS) $(ECO1_SYNTH)/$(TOP).v | sort > $(ECO1_DIR)/registers.eco
	@test -s $(ECO1_DIR)/registers.base -a -s $(ECO1_DIR)/registers.eco || { echo "eco: no registers found"; exit 1; }
	@echo "registers: $$(wc -l < $(ECO1_DIR)/registers.base) frozen, $$(wc -l < $(ECO1_DIR)/registers.eco) patched"
	@comm -13 $(ECO1_DIR)/registers.base $(ECO1_DIR)/registers.eco | sed 's/^/added   /'
	@comm -23 $(ECO1_DIR)/registers.base $(ECO1_DIR)/registers.eco | sed 's/^/removed /'
	@grep -h 'FLOW-040' $(dir $(ECO1_BASE_NETLIST))synth.log $(ECO1_SYNTH)/synth.log
