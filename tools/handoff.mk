# hand-off views written by laypnr from the routed layout

HANDOFF_LAYPNR = PLATFORM_DIR=$(HANDOFF_PLATFORM) LAYOUT_DEF=$(HANDOFF_DEF) TIMER_SETUP="$(FLOW_TIMER_SETUP)" $(LAYPNR) -exit -no_init -threads $(THREADS)

$(HANDOFF_OUT)/$(TOP).lef: $(HANDOFF_LAYOUT) flow/handoff_load.tcl flow/handoff_lef.tcl
	HANDOFF_LEF=$@ $(HANDOFF_LAYPNR) flow/handoff_lef.tcl > $(HANDOFF_OUT)/work/lef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_OUT)/work/lef.log; exit 1; }

$(HANDOFF_OUT)/$(TOP).v $(HANDOFF_OUT)/$(TOP)_ss.spef &: $(HANDOFF_LAYOUT) flow/handoff_load.tcl flow/handoff_extract.tcl
	HANDOFF_LIBS="$(call handoff_libs,SS)" HANDOFF_NETLIST=$(HANDOFF_OUT)/$(TOP).v HANDOFF_SPEF=$(HANDOFF_OUT)/$(TOP)_ss.spef \
	  $(HANDOFF_LAYPNR) flow/handoff_extract.tcl > $(HANDOFF_OUT)/work/extract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_OUT)/work/extract.log; exit 1; }

# supply metal against the routing tracks of each layer
$(HANDOFF_OUT)/$(TOP)_grid_share.rpt: $(HANDOFF_LAYOUT) scripts/track_share.tcl flow/handoff_load.tcl flow/handoff_grid_share.tcl
	HANDOFF_REPORT=$@ $(HANDOFF_LAYPNR) flow/handoff_grid_share.tcl > $(HANDOFF_OUT)/work/grid_share.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(HANDOFF_OUT)/work/grid_share.log; exit 1; }

# each corner is written in a session of its own, because with several loaded the
# fast model takes the slow corner's clock-to-output
# $(1): mode, $(2): corner, $(3): library and log name
HANDOFF_TIMING_MODEL = HANDOFF_LIBS="$(call handoff_libs,$(call handoff_upper,$(2)))" HANDOFF_SPEF=$(HANDOFF_OUT)/$(TOP)_$(2).spef \
  HANDOFF_SDC=$(HANDOFF_OUT)/work/$(1)_views.sdc HANDOFF_LIBRARY=$(TOP)_$(3) HANDOFF_LIBERTY=$@ \
  $(HANDOFF_LAYPNR) flow/handoff_timing.tcl > $(HANDOFF_OUT)/work/timing_$(3).log 2>&1 \
  || { tail -n 20 $(HANDOFF_OUT)/work/timing_$(3).log; exit 1; }

$(HANDOFF_OUT)/$(TOP)_%.lib: $(HANDOFF_OUT)/$(TOP)_%.spef $(HANDOFF_OUT)/work/func_views.sdc flow/handoff_load.tcl flow/handoff_timing.tcl
	$(call HANDOFF_TIMING_MODEL,func,$*,$*)

$(HANDOFF_OUT)/$(TOP)_shift_%.lib: $(HANDOFF_OUT)/$(TOP)_%.spef $(HANDOFF_OUT)/work/shift_views.sdc flow/handoff_load.tcl flow/handoff_timing.tcl
	$(call HANDOFF_TIMING_MODEL,shift,$*,shift_$*)
