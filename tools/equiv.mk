# equivalence of the netlists with the RTL, by eqcheck against a reference from gatesyn

EQUIV_OUT := $(BUILD)/equiv
EQUIV_BUDGET ?= 300
# the configuration's own sources: rtl/, or the copy of a derived level
EQUIV_SOURCES = $(shell sed -e 's,\(#\|//\).*,,' $(CHECKS_RTL_FILES))

# the SS views that synthesis reads, by their real paths
ifeq ($(BLOCK_SRAM),wide)
EQUIV_MACROS := fakeram_256x64 fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64
else
EQUIV_MACROS := fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
endif
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(realpath \
	$(foreach vt,LVT SLVT,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
	  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
	$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz) \
	$(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib))

# layout stages, and the cells without logic that the netlist leaves out
EQUIV_LAYOUT_STAGES := 7_eco 6_final 5_route 4_cts 3_place
EQUIV_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

comma := ,
space := $(subst ,, )

# $(1): extra lines of the job
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQUIV_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
$(1)
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# $(1): folder, $(2): options of the reference, $(3): its sources where not those of rtl/
define EQUIV_PREPARE
rm -rf $(1)/in $(1)/report.json $(1)/eqcheck.log $(1)/eqcheck.out
mkdir -p $(1)/in
test -n "$(EQUIV_LIBS)" || { echo "equiv: no libraries in $(EQUIV_LIB_DIR)"; exit 1; }
test -f $(SYNTH_OUT)/stages/hints.lec || { echo "equiv: no stages in $(SYNTH_OUT), run make synth again"; exit 1; }
cp -r $(SYNTH_OUT)/stages $(1)/in/stages
gatesyn ref --top $(TOP) -G NUM_LANES=$(NUM_LANES) $(addprefix --lib ,$(EQUIV_LIBS)) $(2) \
  --findings $(1)/ref.findings --threads $(THREADS) -o $(1)/in/ref.v $(or $(3),$(EQUIV_SOURCES)) > $(1)/ref.log 2>&1 \
  || { tail -n 20 $(1)/ref.log; exit 1; }
endef

# eqcheck runs in the real folder, because it refuses a path through a symbolic link
# (build/ is one)
# $(1): folder, $(2): what is proved
define EQUIV_RUN
cd "$$(realpath $(1))" && SECONDS=0 && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  if test $$status -eq 0; then grep -h 'Verdict' eqcheck.out; else tail -n 20 eqcheck.out; fi; \
  echo "equiv: $(2), eqcheck exit $$status after $$SECONDS s"; exit $$status; }
endef

.PHONY: equiv equiv-synth equiv-layout

equiv-synth: synth | $(EQUIV_OUT)/synth
	$(file > $(EQUIV_OUT)/synth/job.yaml,$(call EQUIV_JOB))
	$(call EQUIV_PREPARE,$(EQUIV_OUT)/synth)
	cp $(SYNTH_OUT)/$(TOP).v $(EQUIV_OUT)/synth/in/net.v
	$(call EQUIV_RUN,$(EQUIV_OUT)/synth,synthesized netlist)

# the layout that the flow wrote last, or the synthesized netlist where there is none
equiv: synth
	@odb=$$(ls -t $(foreach stage,$(EQUIV_LAYOUT_STAGES),$(FLOW_RESULTS)/$(stage).odb) 2>/dev/null | head -n 1); \
	if test -n "$$odb"; then \
	  test $$odb -nt $(SYNTH_OUT)/$(TOP).v || echo "equiv: $$odb is older than the synthesized netlist"; \
	  exec $(MAKE) --no-print-directory equiv-layout EQUIV_STAGE=$$(basename $$odb .odb); \
	fi; \
	echo "equiv: no layout in $(FLOW_RESULTS), so the synthesized netlist is proved"; \
	exec $(MAKE) --no-print-directory equiv-synth

# the router writes the netlist without cells that hold no logic, and a copy without
# scan_out, which the chains drive and the RTL ties low
define EQUIV_NETLIST_TCL
read_db $$::env(EQUIV_ODB)
write_verilog -remove_cells {$(EQUIV_PHYSICAL_CELLS)} $$::env(EQUIV_FULL)
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$$bterm getName]]} {
    odb::dbBTerm_destroy $$bterm
  }
}
write_verilog -remove_cells {$(EQUIV_PHYSICAL_CELLS)} $$::env(EQUIV_NETLIST)
endef

equiv-layout: | $(EQUIV_OUT)/layout
	@test -n "$(EQUIV_STAGE)" -a -f "$(FLOW_RESULTS)/$(EQUIV_STAGE).odb" || { echo "equiv: no layout $(EQUIV_STAGE)"; exit 1; }
	$(file > $(EQUIV_OUT)/layout/job.yaml,$(call EQUIV_JOB,constants: {scan_en: 0}))
	$(file > $(EQUIV_OUT)/layout/netlist.tcl,$(EQUIV_NETLIST_TCL))
	$(call EQUIV_PREPARE,$(EQUIV_OUT)/layout,--remove-port scan_out)
	EQUIV_ODB=$(FLOW_RESULTS)/$(EQUIV_STAGE).odb EQUIV_FULL=$(EQUIV_OUT)/layout/$(EQUIV_STAGE).v \
	  EQUIV_NETLIST=$(EQUIV_OUT)/layout/in/net.v \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) $(EQUIV_OUT)/layout/netlist.tcl > $(EQUIV_OUT)/layout/netlist.log 2>&1 \
	  || { tail -n 20 $(EQUIV_OUT)/layout/netlist.log; exit 1; }
	$(call EQUIV_RUN,$(EQUIV_OUT)/layout,$(EQUIV_STAGE) netlist with scan_en held at 0 and scan_out removed)

$(EQUIV_OUT)/synth $(EQUIV_OUT)/layout:
	mkdir -p $@
