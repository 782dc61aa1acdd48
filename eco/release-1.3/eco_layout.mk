# release 1.3 on the routed release-1.2 layout: the patch cut from the patched
# synthesis, laid on spare cells and routed on the lower metals

ECO1_START := $(BUILD)/layout/$(TOP).def
ECO1_FROZEN_NETLIST := $(BUILD)/synth/$(TOP).v
ECO1_PATCH := $(ECO1_DIR)/patch
ECO1_ROUTE := $(ECO1_DIR)/route
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_PLATFORM := $(PLATFORM_OUT)
ECO1_HELD_LAYERS := M6 M7

# SS views for the random simulation of the netlists; only the cell functions count
ECO1_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LIBS = $(wildcard $(foreach group,INVBUF SIMPLE AO OA SEQ,$(ECO1_LIB_DIR)/asap7sc7p5t_$(group)_*_SS_nldm_*.lib*)) \
  $(wildcard $(ECO1_PLATFORM)/lib/NLDM/fake*.lib)

.PHONY: eco-patch eco-layout eco-timing

eco-patch: $(ECO1_PATCH)/edits.tsv

# the frozen netlist and the start layout are releases 1.1 and 1.2, which this stage
# must never rebuild, so they are no prerequisites and only need to exist
ECO1_INPUTS := test -f $(ECO1_FROZEN_NETLIST) -a -f $(ECO1_START) || { echo "eco: $(ECO1_FROZEN_NETLIST) and $(ECO1_START) are needed"; exit 1; }

# functions of the patched netlist that the layout already has are taken from its
# nets, except nets wired on the held layers, which would lose those wires
$(ECO1_PATCH)/patch.v $(ECO1_PATCH)/cone.json $(ECO1_PATCH)/points.txt &: $(ECO1_SYNTH)/$(TOP).v scripts/eco_patch.py
	@$(ECO1_INPUTS)
	@mkdir -p $(ECO1_PATCH)
	python3 scripts/eco_patch.py cone --frozen $(ECO1_FROZEN_NETLIST) --patched $(ECO1_SYNTH)/$(TOP).v \
	  --layout $(ECO1_START) $(addprefix --lib ,$(ECO1_LIBS)) --held-layers $(ECO1_HELD_LAYERS) --out $(ECO1_PATCH)

# each gate of the mapped patch goes to a free spare by what it connects to, group by
# group, with BUFx2 repeaters on long nets; the edited layout is simulated against the
# patched netlist
$(ECO1_PATCH)/edits.tsv: $(ECO1_PATCH)/mapped.v $(ECO1_PATCH)/cone.json $(ECO1_PATCH)/arrivals.tsv scripts/eco_patch.py
	@$(ECO1_INPUTS)
	python3 scripts/eco_patch.py assign --dir $(ECO1_PATCH) --layout $(ECO1_START) --arrivals $(ECO1_PATCH)/arrivals.tsv \
	  --held-layers $(ECO1_HELD_LAYERS) $(addprefix --lef-file ,$(wildcard $(ECO1_PLATFORM)/lef/fake*.lef)) \
	  --patched $(ECO1_SYNTH)/$(TOP).v $(addprefix --lib ,$(ECO1_LIBS)) --inserted 'scan_out*'

# the changed nets' new wiring in place of the old, every other net as it was
$(ECO1_LAYOUT)/$(TOP).def: $(ECO1_ROUTE)/routed.def
	@mkdir -p $(ECO1_LAYOUT)
	python3 scripts/eco_patch.py splice --start $(ECO1_START) --routed $< --nets $(ECO1_ROUTE)/changed_nets.txt \
	  --edits $(ECO1_PATCH)/edits.tsv --held-layers $(ECO1_HELD_LAYERS) --report $(ECO1_ROUTE)/layers.rpt --out $@

eco-layout: $(ECO1_LAYOUT)/$(TOP).def $(ECO1_LAYOUT)/$(TOP).gds
	@cat $(ECO1_ROUTE)/summary.rpt
	@head -2 $(ECO1_ROUTE)/layers.rpt

# the layout picture of the change, with the spares taken and the changed nets drawn
ECO1_PICTURE := $(ECO1_LAYOUT)/$(TOP)_eco.png

.PHONY: eco-picture

eco-picture: $(ECO1_LAYOUT)/$(TOP).def
	$(MAKE) --no-print-directory picture PICTURE_DEF=$< PICTURE_OUT=$(ECO1_LAYOUT)/$(TOP)_units.png PICTURE_LARGE=
	python3 scripts/eco_patch.py picture --svg $(ECO1_LAYOUT)/$(TOP)_units.svg --def $< \
	  --nets $(ECO1_ROUTE)/changed_nets.txt --edits $(ECO1_PATCH)/edits.tsv --spares $(ECO1_PATCH)/spares.tsv --out $(ECO1_PICTURE)
