# release 1.3: the steps of the metal-only change that run gatesyn and laypnr

# the patch mapped onto the spare types alone (NAND2, NOR2, INV, BUF, AOI22, OAI22,
# XOR2 and the ties)
$(ECO1_PATCH)/mapped.v: $(ECO1_PATCH)/patch.v tools/eco_map.tcl
	cd $(ECO1_PATCH) && gatesyn $(abspath tools/eco_map.tcl) patch.v mapped.v > map.log 2>&1 || { tail -20 map.log; exit 1; }
	@sed -n '/=== eco_patch ===/,/Chip area/p' $(ECO1_PATCH)/map.log

# latest arrivals at SS on the start layout at the pins that the choice of spares weighs
$(ECO1_PATCH)/arrivals.tsv: $(ECO1_PATCH)/points.txt flow/eco_function.tcl
	@$(ECO1_INPUTS)
	PLATFORM_DIR=$(ECO1_PLATFORM) ECO_STEP=arrivals ECO_OUT=$(ECO1_PATCH) ECO_LABEL=start CORNER=SS \
	  ECO_POINTS=$< LAYOUT_DEF=$(ECO1_START) FUNC_SDC=constraints/func.sdc TIMER_SETUP="$(FLOW_TIMER_SETUP)" \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco_function.tcl > $(ECO1_PATCH)/arrivals.log 2>&1 \
	  || { tail -20 $(ECO1_PATCH)/arrivals.log; exit 1; }

# the edits on the routed release-1.2 layout, with the changed nets routed on M2 to M5
# while every other net is held
$(ECO1_ROUTE)/routed.def $(ECO1_ROUTE)/changed_nets.txt &: $(ECO1_PATCH)/edits.tsv flow/eco_function.tcl
	@$(ECO1_INPUTS)
	@mkdir -p $(ECO1_ROUTE)
	rm -f $(ECO1_ROUTE)/routed.def
	PLATFORM_DIR=$(ECO1_PLATFORM) ECO_STEP=route ECO_OUT=$(ECO1_ROUTE) ECO_START_DEF=$(ECO1_START) \
	  ECO_EDITS=$(ECO1_PATCH)/edits.tsv $(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco_function.tcl \
	  > $(ECO1_ROUTE)/route.log 2>&1 || { tail -20 $(ECO1_ROUTE)/route.log; exit 1; }
	test -f $(ECO1_ROUTE)/routed.def

# GDS by the flow's merge step, on the spliced DEF as the final DEF of a variant
ECO1_RESULTS = $(FLOW_OUT)/results/asap7/$(TOP)/eco1

$(ECO1_LAYOUT)/$(TOP).gds: $(ECO1_LAYOUT)/$(TOP).def
	@mkdir -p $(ECO1_RESULTS) $(FLOW_OUT)/logs/asap7/$(TOP)/eco1
	cp $< $(ECO1_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=eco1 do-gds
	cp $(ECO1_RESULTS)/6_final.gds $@

# worst setup at SS and hold at FF before and after the change, each layout extracted
# in its own session
ECO1_TIMING := $(foreach stage,before after,$(foreach corner,SS FF,$(ECO1_ROUTE)/timing_$(stage)_$(corner).rpt))

eco-timing: $(ECO1_TIMING)
	@cat $^

$(ECO1_ROUTE)/timing_before_%.rpt: flow/eco_function.tcl
	@$(ECO1_INPUTS)
	@mkdir -p $(ECO1_ROUTE)
	PLATFORM_DIR=$(ECO1_PLATFORM) ECO_STEP=timing ECO_OUT=$(ECO1_ROUTE) ECO_LABEL=before CORNER=$* \
	  LAYOUT_DEF=$(ECO1_START) FUNC_SDC=constraints/func.sdc TIMER_SETUP="$(FLOW_TIMER_SETUP)" \
	  $(LAYPNR) -exit -no_init -threads 1 flow/eco_function.tcl > $(ECO1_ROUTE)/timing_before_$*.log 2>&1

$(ECO1_ROUTE)/timing_after_%.rpt: $(ECO1_LAYOUT)/$(TOP).def flow/eco_function.tcl
	PLATFORM_DIR=$(ECO1_PLATFORM) ECO_STEP=timing ECO_OUT=$(ECO1_ROUTE) ECO_LABEL=after CORNER=$* \
	  LAYOUT_DEF=$(ECO1_LAYOUT)/$(TOP).def FUNC_SDC=constraints/func.sdc TIMER_SETUP="$(FLOW_TIMER_SETUP)" \
	  $(LAYPNR) -exit -no_init -threads 1 flow/eco_function.tcl > $(ECO1_ROUTE)/timing_after_$*.log 2>&1
