# layout with laypnr through the stock flow, from the floorplan to the GDS

FLOW_OUT := $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/$(TOP).v
FLOW_SDC ?= constraints/flow.sdc
FLOW_RESULTS = $(FLOW_OUT)/results/asap7/$(TOP)/base
FLOW_REPORTS = $(FLOW_OUT)/reports/asap7/$(TOP)/base
LAYPNR := /usr/local/bin/laypnr

# the platform sets its list with '=', so only the command line adds DFFHQx4 and the
# RVT cells to it; scan flops stay free so that repair can size them
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_R

# the tree builder spends skew on timing unless -max_skew bounds it (ps); the
# crosstalk cures of repair stay off, since no limit asks for them
FLOW_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 30
FLOW_AIM_PARTS := -noise_cures 0

# laypnr times two inputs of one gate that carry one signal as switching together,
# which OpenSTA and sign-off do not; at FF that read hold up to 15 ps worse at 4,040
# registers of release 1.0, and the repairs padded them (runs/timer-correlation.rst)
FLOW_TIMER_SETUP := set_joint_inputs 0

# laypnr's hold repair also pads ends that meet the margin narrowly; it mends only
# the misses here. The ECO's repairs move no cells and place nothing again, since
# that would tear the wires of cells that the edit does not touch.
FLOW_HOLD_ARGS := -hold_missed_only
FLOW_ECO_ARGS := -skip_cell_moves -skip_placing_again

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	BLOCK_LANES=$(BLOCK_LANES) \
	WORK_HOME=$(abspath $(FLOW_OUT)) \
	PLATFORM_DIR=$(abspath $(PLATFORM_OUT)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	CTS_ARGS="$(FLOW_CTS_ARGS)" \
	PNR_AIM_PARTS="$(FLOW_AIM_PARTS)" \
	TIMER_SETUP="$(FLOW_TIMER_SETUP)" \
	HOLD_REPAIR_ARGS="$(FLOW_HOLD_ARGS)" \
	ECO_REPAIR_ARGS="$(FLOW_ECO_ARGS)"

FLOW_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/pdn_spine.tcl flow/scan_swap.tcl \
  flow/scan_stitch.tcl flow/place_padding.tcl
CTS_SCRIPTS := flow/spares.tcl flow/cts_prepare.tcl flow/cts_finish.tcl flow/scan_restitch.tcl flow/hold_repair.tcl

.PHONY: platform floorplan place place-report place-picture check-floorplan cts grt route final bumps ir-estimate

platform: $(PLATFORM_OUT)/changes.txt

$(PLATFORM_OUT)/changes.txt: flow/platform7.py
	python3 flow/platform7.py --output $(PLATFORM_OUT)

floorplan: $(FLOW_RESULTS)/2_floorplan.def

# the netlist and constraints go in as the synthesis step's results, so the stock
# flow starts from them and runs no synthesis of its own
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SCRIPTS) $(PLATFORM_OUT)/changes.txt
	@mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

place: $(FLOW_RESULTS)/3_place.def

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

cts: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/4_cts.def

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(ORFS) do-cts

# global route alone, to judge congestion and timing before detailed routing
grt: $(FLOW_RESULTS)/5_1_grt.def

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/grt_prepare.tcl flow/hold_repair.tcl
	$(ORFS) do-5_1_grt

route: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/4_cts.def $(FLOW_RESULTS)/5_1_grt.def $(FLOW_RESULTS)/5_route.def

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb flow/route_finish.tcl flow/route_clear.tcl
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/4_cts.def $(FLOW_RESULTS)/5_1_grt.def $(FLOW_RESULTS)/5_route.def $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# supply sources for sign-off: each bump lands on the M7 straps of its rail
BUMPS_DEF ?= $(FLOW_RESULTS)/6_final.def

bumps: $(BUILD)/layout/$(TOP).bumps.toml

$(BUILD)/layout/$(TOP).bumps.toml: $(BUMPS_DEF) flow/bumps.py
	@mkdir -p $(dir $@)
	python3 flow/bumps.py $(BUMPS_DEF) --output $@

# static drop with the bumps as sources; GRID_TCL tries another grid on the same cells, and
# POWER_TABLE (power/instances.tsv of a sign-off run) gives each instance its workload power
IR_DEF ?= $(FLOW_RESULTS)/3_place.def
IR_OUT := $(FLOW_OUT)/ir

ir-estimate: $(IR_DEF)
	@mkdir -p $(IR_OUT)
	python3 flow/bumps.py $(IR_DEF) --output $(IR_OUT)/bumps.toml --vsrc $(IR_OUT)
	PLATFORM_DIR=$(PLATFORM_OUT) LAYOUT_DEF=$(IR_DEF) FLOW_SDC=$(abspath $(FLOW_SDC)) BUMPS_DIR=$(IR_OUT) \
	  $(if $(GRID_TCL),GRID_TCL=$(abspath $(GRID_TCL))) $(if $(POWER_TABLE),POWER_TABLE=$(abspath $(POWER_TABLE))) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/ir_estimate.tcl > $(IR_OUT)/ir.log 2>&1
	@grep -E '^(Net|Total power|Worstcase IR drop|Percentage drop)' $(IR_OUT)/ir.log

# other OpenROAD sessions read the layout as DEF
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit -no_init -threads $(THREADS) $(FLOW_HOME)/scripts/write_def.tcl

# congestion from a global route of the placed design, and the latest paths at SS
define PLACE_REPORT_TCL
source $$::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
global_route -congestion_report_file $$::env(REPORTS_DIR)/3_place_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
endef

place-report: $(FLOW_RESULTS)/3_place.def
	$(file > $(FLOW_OUT)/place_report.tcl,$(PLACE_REPORT_TCL))
	$(ORFS) RUN_SCRIPT=$(abspath $(FLOW_OUT)/place_report.tcl) RUN_LOG_NAME_STEM=3_place_report run

# picture of a layout stage (PICTURE_STAGE, the placement by default): cells are drawn
# only at 0.2 um a pixel, so the image is scaled down afterwards
PICTURE_STAGE ?= 3_place

define PICTURE_TCL
read_lef $(PLATFORM_OUT)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $(PLATFORM_OUT)/lef/asap7sc7p5t_28_*_1x_*.lef $(PLATFORM_OUT)/lef/fake*.lef] {
  read_lef $$lef
}
read_def $(FLOW_RESULTS)/$(PICTURE_STAGE).def
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$$layer getType] in {ROUTING CUT} } {
    lappend options -display_option [list Layers/[$$layer getName] false]
  }
}
save_image -resolution 0.2 {*}$$options $(FLOW_OUT)/$(PICTURE_STAGE)_full.png
endef

place-picture: $(FLOW_RESULTS)/$(PICTURE_STAGE).def
	$(file > $(FLOW_OUT)/picture.tcl,$(PICTURE_TCL))
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(FLOW_OUT)/picture.tcl
	magick $(FLOW_OUT)/$(PICTURE_STAGE)_full.png -resize 600x -colors 64 $(FLOW_OUT)/$(PICTURE_STAGE).png

# placed design and flow settings against the floorplan targets
CHECK_DEF ?= $(FLOW_RESULTS)/3_place.def

check-floorplan: $(CHECK_DEF)
	FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(PLATFORM_OUT) PLACED_DEF=$(CHECK_DEF) GRID_REPORT=$(FLOW_REPORTS)/grid_tracks.rpt \
	  SYNTH_NETLIST=$(FLOW_NETLIST) openroad -exit -no_init -no_splash flow/check_floorplan.tcl

# timing ECO on the routed design; the edited design is a variant of the flow's
# results, so that the stock final report and GDS merge run on it unchanged
ECO_RESULTS = $(FLOW_OUT)/results/asap7/$(TOP)/eco
# margins in ps. The session times on the SPEF that sign-off extracts from the same
# layout (flow/extract.tcl), and laypnr read the worst slack within 0.62 ps of
# sign-off after the ECO of release 1.1 (runs/extraction-01.rst).
# setup: covers that and the reroute of the edited nets (0.4 ps in release 1.1)
ECO_SETUP_MARGIN ?= 3
# hold: the repair stopped 2.7 ps short of its margin in release 1.1, so 6 ps leaves
# about 3 ps at sign-off, as in release 1.0
ECO_HOLD_MARGIN ?= 6

.PHONY: eco
eco: $(FLOW_RESULTS)/7_eco.odb $(FLOW_RESULTS)/7_eco.def $(FLOW_RESULTS)/7_eco.gds

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.gds flow/eco.tcl flow/extract.tcl flow/extract_def.tcl flow/route_clear.tcl
	@mkdir -p $(ECO_RESULTS)
	rm -f $@
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(if $(ECO_PARASITICS),ECO_PARASITICS=$(abspath $(ECO_PARASITICS))) \
	  $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco run
	test -f $@
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

$(FLOW_RESULTS)/7_eco.%: $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.$* $@

# hand the final layout to sign-off under the names its configuration gives; once
# the ECO has run, or runs in the same call, it is the ECO's layout
LAYOUT_OUT := $(BUILD)/layout
LAYOUT_STAGE := $(if $(filter eco,$(MAKECMDGOALS))$(wildcard $(FLOW_RESULTS)/7_eco.def),7_eco,6_final)

.PHONY: layout
layout: $(LAYOUT_OUT)/$(TOP).def $(LAYOUT_OUT)/$(TOP).gds

$(LAYOUT_OUT)/$(TOP).def: $(FLOW_RESULTS)/$(LAYOUT_STAGE).def
	@mkdir -p $(dir $@)
	cp $< $@

$(LAYOUT_OUT)/$(TOP).gds: $(FLOW_RESULTS)/$(LAYOUT_STAGE).gds
	@mkdir -p $(dir $@)
	cp $< $@
