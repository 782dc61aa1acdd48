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
$(HANDOFF_OUT)/$(TOP)_ss.lib: HANDOFF_CORNER_LIBS = $(call handoff_libs,SS)
$(HANDOFF_OUT)/$(TOP)_tt.lib: HANDOFF_CORNER_LIBS = $(call handoff_libs,TT)
$(HANDOFF_OUT)/$(TOP)_ff.lib: HANDOFF_CORNER_LIBS = $(call handoff_libs,FF)

$(HANDOFF_OUT)/$(TOP)_%.lib: $(HANDOFF_OUT)/$(TOP)_%.spef $(HANDOFF_OUT)/work/func_views.sdc flow/handoff_load.tcl flow/handoff_timing.tcl
	HANDOFF_LIBS="$(HANDOFF_CORNER_LIBS)" HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_OUT)/work/func_views.sdc \
	  HANDOFF_LIBRARY=$(TOP)_$* HANDOFF_LIBERTY=$@ \
	  $(HANDOFF_LAYPNR) flow/handoff_timing.tcl > $(HANDOFF_OUT)/work/timing_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_OUT)/work/timing_$*.log; exit 1; }
