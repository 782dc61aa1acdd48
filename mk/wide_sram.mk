# wide-memory derivative: the power-recovered revision with row staging and the return
# buffer built from 256x256 macros. Its file list takes these two units and the
# 256x256 wrapper from rtl/wide_sram/ in place of the revision's row staging, return
# buffer and 256x128 wrapper; every other file is the revision's.

WIDE_SRAM_SOURCES := $(wildcard rtl/wide_sram/*.sv)

# the switches that select the level from any other configuration
WIDE_SRAM_LEVEL := BLOCK_POWER=low BLOCK_SRAM=wide

# $(1): folder of the revision's copy
define WIDE_SRAM_LISTS
	python3 -c "$$WIDE_SRAM_SWAP" $(1) $(1)/files.f $(1)/design.json
endef

define WIDE_SRAM_SWAP
import json
import sys

copy, file_list, design_file = sys.argv[1:4]
swap = {
    f"{copy}/src/rtl/sram_256x128.sv": "rtl/wide_sram/sram_256x256.sv",
    f"{copy}/src/rtl/row_staging.sv": "rtl/wide_sram/row_staging.sv",
    f"{copy}/src/rtl/return_buffer.sv": "rtl/wide_sram/return_buffer.sv",
}


def swapped(names):
    found = [name for name in names if name in swap]
    if len(found) != len(swap):
        sys.exit(f"wide-sram: {sorted(set(swap) - set(found))} not in the list of {copy}")
    return [swap.get(name, name) for name in names]


with open(file_list) as handle:
    names = handle.read().split()
with open(file_list, "w") as handle:
    handle.write("\n".join(swapped(names)) + "\n")

with open(design_file) as handle:
    design = json.load(handle)
design["files"] = swapped(design["files"])
if "fakeram_256x128" not in design["macros"]:
    sys.exit(f"wide-sram: fakeram_256x128 is not among the macros of {design_file}")
design["macros"] = ["fakeram7_256x256" if name == "fakeram_256x128" else name for name in design["macros"]]
with open(design_file, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export WIDE_SRAM_SWAP

.PHONY: wide-sram-src wide-sram-lint wide-sram-bench
ifeq ($(BLOCK_SRAM),wide)
wide-sram-src: low-power-src
wide-sram-lint: low-power-lint
wide-sram-bench: low-power-bench
else
wide-sram-src wide-sram-lint wide-sram-bench:
	$(MAKE) --no-print-directory $@ $(WIDE_SRAM_LEVEL)
endif
