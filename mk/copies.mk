# derived levels: copies of the sources under a top of their own, with the file list
# and design.json beside them, built by mk/lanes2.mk, mk/grade.mk and mk/low_power.mk

# design.json with every path under rtl/, tb/ and model/ moved into the copy
define LEVEL_DESIGN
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
            sys.exit(f"level: {value} of {source} is not in {copy}")
        return path
    return value


with open(source) as handle:
    design = json.load(handle)

# a renamed top brings its file, named after it
if top and top != design["top"]:
    old_file = f"rtl/{design['top']}.sv"
    if old_file not in design["files"]:
        sys.exit(f"level: {old_file} is not among the files of {source}")
    design["files"] = [f"rtl/{top}.sv" if name == old_file else name for name in design["files"]]
    design["top"] = top

# a speed grade runs the core clock at its own period
if period:
    cores = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(cores) != 1:
        sys.exit(f"level: {source} has no single clk entry")
    cores[0]["period_ns"] = period
    cores[0]["target_ns"] = period

with open(target, "w") as handle:
    json.dump(moved(design), handle, indent=2)
    handle.write("\n")
endef
export LEVEL_DESIGN

LEVEL_INPUTS := design.json rtl/files.f $(wildcard rtl/*.sv tb/*.sv model/*.sv) mk/copies.mk mk/bench.mk

# $(1): folder of the copy
define LEVEL_COPY
	rm -rf $(1)/src $(1)/design.json $(1)/files.f
	mkdir -p $(1)/src
	cp -a rtl tb model $(1)/src/
endef

# $(1): folder of the copy, $(2): its top, $(3): period of clk in ns if not 1.35 GHz's
define LEVEL_LISTS
	sed 's,^rtl/,$(1)/src/rtl/,' $(1)/src/rtl/files.f > $(1)/files.f
	python3 -c "$$LEVEL_DESIGN" design.json $(1)/src $(1)/design.json $(2) $(3)
endef

# the top file is renamed with its module, and the bench instance follows;
# $(1): folder of the copy, $(2): its top
define LEVEL_RENAME
	mv $(1)/src/rtl/$(BASE_TOP).sv $(1)/src/rtl/$(2).sv
	$(call EDIT_ONCE,$(1)/src/rtl/$(2).sv,s/^module $(BASE_TOP) /module $(2) /,^module $(2) )
	$(call EDIT_ONCE,$(1)/src/rtl/files.f,s|^rtl/$(BASE_TOP)\.sv$$|rtl/$(2).sv|,^rtl/$(2)\.sv$$)
	$(call EDIT_ONCE,$(1)/src/tb/$(BENCH_TOP).sv,s/^  $(BASE_TOP) dut /  $(2) dut /,^  $(2) dut )
endef

# lint of a copy as the bench builds it, with the macro and cell models; $(1): folder, $(2): top
define LEVEL_LINT
	verilator --lint-only -Wall --top-module $(2) -f $(1)/files.f $(BENCH_MODELS)
endef

# the bench of mk/bench.mk on a copy; $(1): folder of the copy
define LEVEL_BENCH
	$(MAKE) --no-print-directory bench BENCH_DIR=$(1)/bench BENCH_RTL="-f $(1)/files.f" \
	  BENCH_SOURCES="$(addprefix $(1)/src/,$(BENCH_SOURCES))"
endef
