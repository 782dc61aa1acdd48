# views of the routed block for chip integration

HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_PLATFORM := $(PLATFORM_OUT)
HANDOFF_DEF := $(BUILD)/layout/$(TOP).def
HANDOFF_GDS := $(BUILD)/layout/$(TOP).gds
HANDOFF_CORNERS := ss tt ff

# standard cells of one corner in both flavours of the layout, and the macros, whose
# single typical view serves every corner
ifeq ($(BLOCK_SRAM),wide)
HANDOFF_MACROS := fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
else
HANDOFF_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
endif
handoff_libs = $(foreach vt,LVT SLVT,$(wildcard $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)) \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_PLATFORM)/lib/NLDM/$(macro).lib)

HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(TOP)_$(mode)_$(corner).sdc))

# timing models of the shift mode, at the corners where shift setup and hold are signed off
HANDOFF_SHIFT_CORNERS := ss ff
HANDOFF_SHIFT_LIBS := $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_OUT)/$(TOP)_shift_$(corner).lib)

HANDOFF_VIEWS := $(HANDOFF_OUT)/$(TOP).gds $(HANDOFF_OUT)/$(TOP).lef $(HANDOFF_OUT)/$(TOP).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(TOP)_$(corner).lib $(HANDOFF_OUT)/$(TOP)_$(corner).spef) \
  $(HANDOFF_SHIFT_LIBS) $(HANDOFF_SDCS) $(HANDOFF_OUT)/$(TOP)_grid_share.rpt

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

# The two blocks' layouts hold via cells of one name and different shape, and one chip
# database holds both, so the derivative's own cells take its name. The 8-lane block
# keeps the names of its releases.
HANDOFF_GDS_PREFIX := $(if $(filter-out lazulite_edm,$(TOP)),$(TOP)_)

$(HANDOFF_OUT)/$(TOP).gds: $(HANDOFF_LAYOUT) scripts/handoff_gds.py
	$${PYTHON_EXE:-python3} scripts/handoff_gds.py $(HANDOFF_GDS) $@ --top $(TOP) --prefix "$(HANDOFF_GDS_PREFIX)" \
	  --platform $(HANDOFF_PLATFORM)

# the platform's extraction rules hold one model, so every corner takes the same parasitics
$(HANDOFF_OUT)/$(TOP)_tt.spef $(HANDOFF_OUT)/$(TOP)_ff.spef: $(HANDOFF_OUT)/$(TOP)_ss.spef
	cp $< $@

# the corner's cells with the RVT buffer that the constraints name as port driver
handoff_sdc_libs = $(call handoff_libs,$(1)) $(wildcard $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_*.lib.gz)
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# Plain constraints for each mode and corner. The project constraints are timed on the
# routed layout as at sign-off, and the clock arrival that their port budgets count
# from is written into the delays as figures. The session is OpenROAD, the timer of
# sign-off, because the router's timer picks another reference register and gives
# other arrivals.
HANDOFF_SDC_SESSION = PLATFORM_DIR=$(HANDOFF_PLATFORM) LAYOUT_DEF=$(HANDOFF_DEF) HANDOFF_CORNER=$(2) \
  HANDOFF_LIBS="$(call handoff_sdc_libs,$(call handoff_upper,$(2)))" HANDOFF_SPEF=$(HANDOFF_OUT)/$(TOP)_$(2).spef \
  HANDOFF_PROJECT_SDC=constraints/$(1).sdc HANDOFF_SDC=$@ HANDOFF_SLACKS=$(HANDOFF_OUT)/work/$(1)_$(2)_project_slacks.txt \
  openroad -exit -no_init -no_splash -threads $(THREADS) flow/handoff_sdc.tcl > $(HANDOFF_OUT)/work/sdc_$(1)_$(2).log 2>&1 \
  || { rm -f $@; tail -n 20 $(HANDOFF_OUT)/work/sdc_$(1)_$(2).log; exit 1; }
HANDOFF_SDC_SCRIPTS := flow/handoff_load.tcl flow/handoff_sdc.tcl flow/handoff_port_slack.tcl

$(HANDOFF_OUT)/$(TOP)_func_%.sdc: constraints/func.sdc $(HANDOFF_OUT)/$(TOP)_%.spef $(HANDOFF_SDC_SCRIPTS)
	$(call HANDOFF_SDC_SESSION,func,$*)

$(HANDOFF_OUT)/$(TOP)_shift_%.sdc: constraints/shift.sdc $(HANDOFF_OUT)/$(TOP)_%.spef $(HANDOFF_SDC_SCRIPTS)
	$(call HANDOFF_SDC_SESSION,shift,$*)

# the timing views are written without the port driver, which would otherwise be
# counted into every arc of the model
$(HANDOFF_OUT)/work/%_views.sdc: constraints/%.sdc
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

# read-back of every view in fresh sessions
HANDOFF_CHECK_ENV = PLATFORM_DIR=$(HANDOFF_PLATFORM) LAYOUT_DEF=$(HANDOFF_DEF) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_TOP=$(TOP)

# $(1): log name, $(2): command
define HANDOFF_CHECK_RUN
$(2) > $(HANDOFF_OUT)/work/$(1).log 2>&1; status=$$?; grep -E '^(pass|note|FAIL|Error)' $(HANDOFF_OUT)/work/$(1).log; \
  if test $$status -ne 0; then tail -n 5 $(HANDOFF_OUT)/work/$(1).log; exit 1; fi
endef

# $(1): hand-off constraints, $(2): corner. A plain timer reads them with nothing else
# loaded, and the slack at every port must equal that of the project constraints.
define HANDOFF_CHECK_SDC
	$(call HANDOFF_CHECK_RUN,check_$(notdir $(basename $(1))),$(HANDOFF_CHECK_ENV) HANDOFF_LIBS="$(call handoff_sdc_libs,$(call handoff_upper,$(2)))" \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/$(TOP)_$(2).spef HANDOFF_SDC=$(1) \
	  HANDOFF_SLACKS=$(HANDOFF_OUT)/work/$(subst $(TOP)_,,$(notdir $(basename $(1))))_project_slacks.txt \
	  sta -exit -no_init flow/handoff_check_sdc.tcl)

endef

# Timing of the layout at each model's mode and corner, from the hand-off constraints
# without the port driver. The model session keeps the global derates, which the
# models leave out, and drops those that name the SRAMs, which it does not load.
HANDOFF_MODEL_TOLERANCE := 1.0

# a file of ports that a model may time and the layout not, one a line with its
# reason; the release layouts need none
HANDOFF_UNTIMED ?=
HANDOFF_PERIODS_func := clk $(CORE_PERIOD_PS) cfg_clk 5000
HANDOFF_PERIODS_shift := clk 10000 cfg_clk 10000
HANDOFF_MODEL_RUNS := $(addprefix func_,$(HANDOFF_CORNERS)) $(addprefix shift_,$(HANDOFF_SHIFT_CORNERS))
HANDOFF_LAYOUT_TIMING := $(foreach run,$(HANDOFF_MODEL_RUNS),$(addprefix $(HANDOFF_OUT)/work/$(run)_,layout.sdc model.sdc layout_slacks.txt))

$(HANDOFF_OUT)/work/%_layout.sdc: $(HANDOFF_OUT)/$(TOP)_%.sdc
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@

$(HANDOFF_OUT)/work/%_model.sdc: $(HANDOFF_OUT)/work/%_layout.sdc
	sed -e '/^[[:space:]]*set_timing_derate.*get_lib_cells/d' $< > $@

$(HANDOFF_OUT)/work/%_layout_slacks.txt $(HANDOFF_OUT)/work/%_layout_periods.txt &: $(HANDOFF_OUT)/work/%_layout.sdc \
    $(HANDOFF_OUT)/work/%_model.sdc $(HANDOFF_OUT)/$(TOP).v flow/handoff_layout_timing.tcl flow/handoff_port_slack.tcl
	$(HANDOFF_CHECK_ENV) HANDOFF_LIBS="$(call handoff_libs,$(call handoff_upper,$(lastword $(subst _, ,$*))))" \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/$(TOP)_$(lastword $(subst _, ,$*)).spef HANDOFF_SDC=$< \
	  HANDOFF_LAYOUT_SLACKS=$(HANDOFF_OUT)/work/$*_layout_slacks.txt HANDOFF_LAYOUT_PERIODS=$(HANDOFF_OUT)/work/$*_layout_periods.txt \
	  sta -exit -no_init -threads $(THREADS) flow/handoff_layout_timing.tcl > $(HANDOFF_OUT)/work/layout_$*.log 2>&1 \
	  || { rm -f $(HANDOFF_OUT)/work/$*_layout_slacks.txt; tail -n 20 $(HANDOFF_OUT)/work/layout_$*.log; exit 1; }

# $(1): mode, $(2): corner, $(3): model, $(4): model of the slower corner. The model is
# read alone in a wrapper, and then again against the layout's timing.
define HANDOFF_CHECK_MODEL
	$(call HANDOFF_CHECK_RUN,check_$(3),$(HANDOFF_CHECK_ENV) HANDOFF_CORNER=$(2) HANDOFF_MODEL=$(HANDOFF_OUT)/$(3).lib \
	  HANDOFF_PERIODS="$(HANDOFF_PERIODS_$(1))" $(if $(4),HANDOFF_SLOWER=$(4)) sta -exit -no_init flow/handoff_check_timing.tcl)
	$(call HANDOFF_CHECK_RUN,layout_$(3),$(HANDOFF_CHECK_ENV) HANDOFF_MODEL=$(HANDOFF_OUT)/$(3).lib \
	  HANDOFF_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE) HANDOFF_UNTIMED=$(HANDOFF_UNTIMED) HANDOFF_SDC=$(HANDOFF_OUT)/work/$(1)_$(2)_model.sdc \
	  HANDOFF_LAYOUT_SLACKS=$(HANDOFF_OUT)/work/$(1)_$(2)_layout_slacks.txt \
	  HANDOFF_LAYOUT_PERIODS=$(HANDOFF_OUT)/work/$(1)_$(2)_layout_periods.txt sta -exit -no_init flow/handoff_check_model.tcl)

endef

handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_LAYOUT_TIMING)
	$${PYTHON_EXE:-python3} scripts/check_gds_layers.py $(HANDOFF_OUT)/$(TOP).gds
	$${PYTHON_EXE:-python3} -c "$$HANDOFF_GDS_CHECK" $(HANDOFF_OUT)/$(TOP).gds $(TOP) $(HANDOFF_DEF)
	$(call HANDOFF_CHECK_RUN,check_lef,$(HANDOFF_CHECK_ENV) openroad -exit -no_init -no_splash -threads $(THREADS) flow/handoff_check_lef.tcl)
	cmp $(HANDOFF_OUT)/$(TOP)_ss.spef $(HANDOFF_OUT)/$(TOP)_tt.spef
	cmp $(HANDOFF_OUT)/$(TOP)_ss.spef $(HANDOFF_OUT)/$(TOP)_ff.spef
	$(call HANDOFF_CHECK_RUN,check_netlist,$(HANDOFF_CHECK_ENV) HANDOFF_LIBS="$(call handoff_sdc_libs,SS)" \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/$(TOP)_ss.spef sta -exit -no_init flow/handoff_check_netlist.tcl)
	$(foreach sdc,$(HANDOFF_SDCS),$(call HANDOFF_CHECK_SDC,$(sdc),$(lastword $(subst _, ,$(basename $(sdc))))))
	@echo "names in the constraints that match nothing, and commands that the timer does not know:"
	! grep -h -i -E 'not found|invalid command|unknown command' $(foreach sdc,$(HANDOFF_SDCS),$(HANDOFF_OUT)/work/check_$(notdir $(basename $(sdc))).log)
	test $$(grep -c -E '^M[1-7] ' $(HANDOFF_OUT)/$(TOP)_grid_share.rpt) -eq 7
	$(call HANDOFF_CHECK_MODEL,func,ss,$(TOP)_ss,)
	$(call HANDOFF_CHECK_MODEL,func,tt,$(TOP)_tt,$(TOP)_ss)
	$(call HANDOFF_CHECK_MODEL,func,ff,$(TOP)_ff,$(TOP)_tt)
	$(call HANDOFF_CHECK_MODEL,shift,ss,$(TOP)_shift_ss,)
	$(call HANDOFF_CHECK_MODEL,shift,ff,$(TOP)_shift_ff,$(TOP)_shift_ss)
