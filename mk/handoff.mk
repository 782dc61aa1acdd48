# views of the routed block for chip integration

HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_PLATFORM := $(BUILD)/platform/asap7_7m
HANDOFF_DEF := $(BUILD)/layout/$(TOP).def
HANDOFF_GDS := $(BUILD)/layout/$(TOP).gds
HANDOFF_CORNERS := ss tt ff

# standard cells of one corner in both flavours of the layout, and the macros, whose
# single typical view serves every corner
HANDOFF_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
handoff_libs = $(foreach vt,LVT SLVT,$(wildcard $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)) \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_PLATFORM)/lib/NLDM/$(macro).lib)

HANDOFF_VIEWS := $(HANDOFF_OUT)/$(TOP).gds $(HANDOFF_OUT)/$(TOP).lef $(HANDOFF_OUT)/$(TOP).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(TOP)_$(corner).lib $(HANDOFF_OUT)/$(TOP)_$(corner).spef) \
  $(HANDOFF_OUT)/$(TOP)_func.sdc $(HANDOFF_OUT)/$(TOP)_shift.sdc

.PHONY: handoff handoff-views handoff-check handoff-layout
handoff: handoff-views handoff-check

handoff-views: $(HANDOFF_VIEWS)

# the views are made from the layout as it stands. Naming the layout as a prerequisite
# would rerun synthesis and the whole flow whenever a source is newer than the build,
# so a stamp follows the layout files instead, and make layout builds them.
HANDOFF_LAYOUT := $(HANDOFF_OUT)/work/layout.stamp

$(HANDOFF_LAYOUT): handoff-layout
	@test -f $(HANDOFF_DEF) -a -f $(HANDOFF_GDS) || { echo "handoff: no layout in $(dir $(HANDOFF_DEF)), run make layout"; exit 1; }
	@mkdir -p $(dir $@)
	@if test ! -f $@ -o $(HANDOFF_DEF) -nt $@ -o $(HANDOFF_GDS) -nt $@; then touch $@; fi

$(HANDOFF_OUT)/$(TOP).gds: $(HANDOFF_LAYOUT)
	cp $(HANDOFF_GDS) $@

# the platform's extraction rules hold one model, so every corner takes the same parasitics
$(HANDOFF_OUT)/$(TOP)_tt.spef $(HANDOFF_OUT)/$(TOP)_ff.spef: $(HANDOFF_OUT)/$(TOP)_ss.spef
	cp $< $@

$(HANDOFF_OUT)/$(TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# the timing views are written without the port driver, which would otherwise be
# counted into every arc of the model
$(HANDOFF_OUT)/work/func_views.sdc: constraints/func.sdc
	@mkdir -p $(dir $@)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# the GDS is read back for its top cell and outline, and for shapes above M7
define HANDOFF_GDS_CHECK
import re
import sys
import klayout.db as db

gds, top_name, def_path = sys.argv[1:4]
with open(def_path) as header:
    text = header.read(4096)
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()
die = [int(value) / units for value in corners]

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
box = top.dbbox()
found = [box.left, box.bottom, box.right, box.top]
print(f"gds: top cell {top.name}, {layout.cells()} cells, outline {found}")
if top.name != top_name or any(abs(a - b) > 0.001 for a, b in zip(found, die)):
    sys.exit(f"gds: expected top cell {top_name} on the die {die}")
endef
export HANDOFF_GDS_CHECK

# read-back of every view in fresh sessions, with the SS cells and the RVT buffer
# that the constraints name as port driver
HANDOFF_CHECK_LIBS = $(call handoff_libs,SS) $(wildcard $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz)
HANDOFF_CHECK_ENV = PLATFORM_DIR=$(HANDOFF_PLATFORM) LAYOUT_DEF=$(HANDOFF_DEF) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_TOP=$(TOP)

# $(1): log name, $(2): command
define HANDOFF_CHECK_RUN
$(2) > $(HANDOFF_OUT)/work/$(1).log 2>&1; status=$$?; grep -E '^(pass|FAIL|Error)' $(HANDOFF_OUT)/work/$(1).log; \
  if test $$status -ne 0; then tail -n 5 $(HANDOFF_OUT)/work/$(1).log; exit 1; fi
endef

handoff-check: $(HANDOFF_VIEWS)
	$${PYTHON_EXE:-python3} scripts/check_gds_layers.py $(HANDOFF_OUT)/$(TOP).gds
	$${PYTHON_EXE:-python3} -c "$$HANDOFF_GDS_CHECK" $(HANDOFF_OUT)/$(TOP).gds $(TOP) $(HANDOFF_DEF)
	$(call HANDOFF_CHECK_RUN,check_lef,$(HANDOFF_CHECK_ENV) openroad -exit -no_init -no_splash -threads $(THREADS) flow/handoff_check_lef.tcl)
	cmp $(HANDOFF_OUT)/$(TOP)_ss.spef $(HANDOFF_OUT)/$(TOP)_tt.spef
	cmp $(HANDOFF_OUT)/$(TOP)_ss.spef $(HANDOFF_OUT)/$(TOP)_ff.spef
	$(call HANDOFF_CHECK_RUN,check_func,$(HANDOFF_CHECK_ENV) HANDOFF_LIBS="$(HANDOFF_CHECK_LIBS)" \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/$(TOP)_ss.spef HANDOFF_SDC=$(HANDOFF_OUT)/$(TOP)_func.sdc sta -exit -no_init flow/handoff_check_netlist.tcl)
	$(call HANDOFF_CHECK_RUN,check_shift,$(HANDOFF_CHECK_ENV) HANDOFF_LIBS="$(HANDOFF_CHECK_LIBS)" \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/$(TOP)_ss.spef HANDOFF_SDC=$(HANDOFF_OUT)/$(TOP)_shift.sdc sta -exit -no_init flow/handoff_check_netlist.tcl)
	@echo "names in the constraints that match nothing:"
	! grep -h 'not found' $(HANDOFF_OUT)/work/check_func.log $(HANDOFF_OUT)/work/check_shift.log
	$(call HANDOFF_CHECK_RUN,check_ss,$(HANDOFF_CHECK_ENV) HANDOFF_CORNER=ss sta -exit -no_init flow/handoff_check_timing.tcl)
	$(call HANDOFF_CHECK_RUN,check_tt,$(HANDOFF_CHECK_ENV) HANDOFF_CORNER=tt HANDOFF_SLOWER=ss sta -exit -no_init flow/handoff_check_timing.tcl)
	$(call HANDOFF_CHECK_RUN,check_ff,$(HANDOFF_CHECK_ENV) HANDOFF_CORNER=ff HANDOFF_SLOWER=tt sta -exit -no_init flow/handoff_check_timing.tcl)
