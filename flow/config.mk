# BLOCK_LANES=2 selects the two-lane derivative, BLOCK_MHZ=1500 the speed grade and
# BLOCK_POWER=low the power-recovered revision and BLOCK_SRAM=wide its wide-memory
# derivative, each with a top of its own
ifeq ($(BLOCK_LANES),2)
export DESIGN_NAME = lazulite_edm_2lane
else ifeq ($(BLOCK_MHZ),1500)
export DESIGN_NAME = lazulite_edm_1500mhz
else ifeq ($(BLOCK_SRAM),wide)
export DESIGN_NAME = lazulite_edm_wide_sram
else ifeq ($(BLOCK_POWER),low)
export DESIGN_NAME = lazulite_edm_low_power
else
export DESIGN_NAME = lazulite_edm
endif
export PLATFORM = asap7

# seven-layer copy of the platform, made by platform7.py under build/
export PLATFORM_DIR = $(abspath $(DESIGN_DIR)/../build/platform/asap7_7m)

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(abspath $(DESIGN_DIR)/../build/synth/$(DESIGN_NAME).v)
export SDC_FILE ?= $(abspath $(DESIGN_DIR)/../constraints/flow.sdc)

# libraries: LVT first, so flops, taps, ties and fill are LVT; SLVT for late paths.
# The RVT buffers are read only for the port driver that the constraints name.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
ifeq ($(BLOCK_SRAM),wide)
MACRO_VIEWS = fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
else
MACRO_VIEWS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
endif
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_VIEWS), \
                           $(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                         $(foreach macro,$(MACRO_VIEWS), \
                           $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners: SS for setup and FF for hold, with the macros' single view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
                        $(filter $(foreach macro,$(MACRO_VIEWS),%/$(macro).lib),$(ADDITIONAL_LIBS))

# hold margin in ps, over the 8 ps of the constraints. With inputs of one gate timed
# apart, the router's timer reads the worst hold of the release layout within 0.1 ps
# of sign-off on the same parasitics, so the margin covers only what the estimates
# before routing miss; the ECO mends the rest on extracted wires with its own margin.
export HOLD_SLACK_MARGIN = 4

# floorplan: 63% starting utilization of the first synthesis's cells (LEF area) and
# macros, at 1.6:1 standing north to south, with the width in whole sites and the
# height in whole rows. The margin of 2.16 um is a whole number of rows and of M4 pitches.
ifeq ($(BLOCK_LANES),2)
# 9,414 um2 of cells and 41,994 um2 of macros ask for 81,600 um2 of core, so
# 225.882 x 361.530 um (4,183 sites by 1,339 rows)
export DIE_AREA = 0 0 230.202 365.85
export CORE_AREA = 2.16 2.16 228.042 363.69
else ifeq ($(BLOCK_MHZ),1500)
# 11,685 um2 of cells and 43,679 um2 of macros ask for 87,880 um2 of core, so
# 234.414 x 375.030 um (4,341 sites by 1,389 rows)
export DIE_AREA = 0 0 238.734 379.35
export CORE_AREA = 2.16 2.16 236.574 377.19
else
# 11,077 um2 of cells and 43,679 um2 of macros ask for 86,914 um2 of core, laid out
# as 233.064 x 372.870 um (4,316 sites by 1,381 rows, a tenth of a site under the rule)
export DIE_AREA = 0 0 237.384 377.19
export CORE_AREA = 2.16 2.16 235.224 375.03
endif
export FOOTPRINT_TCL = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

# macro keep-out: rows stop 2 um from every macro
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2

# power grid
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
ifeq ($(BLOCK_MHZ),1500)
export POST_PDN_TCL = $(DESIGN_DIR)/pdn_spine.tcl
endif

# placement; the chains are stitched by location once the cells have a first place.
# The expert map's OA332 cells keep a free site on each side, since packed together
# they overfilled the global route below the lane tables (runs/route-05.rst). The
# padding holds for global and detailed placement only, not for later legalization.
ifeq ($(BLOCK_MHZ),1500)
# At 1.5 GHz repair adds buffers and larger cells in and around the expert map, and
# at 0.55 the first global route of the speed grade was 508 tracks over capacity,
# most of it over the map south of the lane tables; at 0.52 it was 178 and the
# route closed (runs/grade-01.rst). Lower still, the link band spread away from its
# pins and its inputs missed setup by up to 32 ps.
export PLACE_DENSITY = 0.52
else ifeq ($(BLOCK_SRAM),wide)
# The wide-memory derivative's return buffer is one column, so its read and write
# bits cross the boundary of macro rows 0 and 1 beside the expert map, south of the
# lane tables. At 0.55 that region's global route was 842 tracks over capacity
# (316 in release 1.8) and one of two routes left 725 violations there (runs/wide-01.rst).
export PLACE_DENSITY = 0.52
else
export PLACE_DENSITY = 0.55
endif
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/place_padding.tcl
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_padding.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree: the step builds the tree alone, and its hooks repair timing once the
# macros hang on the register tree and the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_finish.tcl
export FLOW_SDC = $(SDC_FILE)

# Spare groups of 11 cells at 1% of the logic need a group for every 1,100 logic
# cells. In the slice layout the reach of 45 um split the logic that finely, but the
# wide-memory derivative's logic is more compact and gave 68 groups against the 80
# that 1% asks for, so its parts hold at most 1,000 cells.
ifeq ($(BLOCK_SRAM),wide)
export SPARE_GROUP_CELLS = 1000
endif

# the tree is built of one family of SLVT buffers. Left to choose, the tree builder
# kept to the BUFx2 to BUFx24 family, deeper and 17% slower, and the LVT cells
# gave a mean insertion of about 370 ps at SS.
export CTS_TREE_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# each macro clock pin gets a buffer of its own on the register tree, of the size that
# the tree gives most register leaves, so that the macros are clocked with the registers
export CTS_MACRO_BUFFER = BUFx6f_ASAP7_75t_SL

# a macro clock gate drives the macro's 25 fF pin alone, so it takes the SLVT gate
# nearest the tap buffer in drive
ifeq ($(BLOCK_POWER),low)
export CTS_MACRO_GATE = ICGx4_ASAP7_75t_SL
endif

# the wide-memory derivative chooses each gated macro's tap with the gate's delay at
# SS and moves it up to three times. Release 1.8 chose with the buffer's delay alone
# and moved once, and its gated macro arrivals spread from 223 to 321 ps at SS.
ifeq ($(BLOCK_SRAM),wide)
export CTS_MACRO_GATE_DELAY = 25
export CTS_MACRO_TAP_PASSES = 3
endif

# global route: its repair times on global routes with the router's settings
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_prepare.tcl



# timing ECO: the wide-memory derivative repairs hold again while the extracted wires
# leave under 4 ps at FF, the floor of +3.3 ps with the timers' difference of up to
# 0.62 ps. Its first layout's round left +2.32 ps (runs/wide-01.rst).
ifeq ($(BLOCK_SRAM),wide)
export ECO_HOLD_FLOOR = 4
endif

# The power-recovered revision's link inputs carry chains of hold buffers that were
# put in before routing, and the routed tree reaches their registers late at FF, so
# they keep 13 to 23 ps of hold there while setup at SS is short of the level's floor
# of +3.9 ps. Its ECO trims the chains in front of ends under 8 ps of setup, down to
# 4.5 ps of hold (the floor of +3.3 ps, the timers' 0.62 ps and half a picosecond)
# (flow/eco.tcl, trim_hold_padding). Sign-off read these inputs 1.7 ps under the
# ECO (runs/repair-01.rst), so the rounds go on until setup reaches 6 ps, and hold
# 4 ps, on the extracted wires, three rounds at most.
ifeq ($(BLOCK_POWER)-$(BLOCK_SRAM),low-narrow)
export ECO_HOLD_TRIM = 8 4.5
export ECO_SETUP_FLOOR = 6
export ECO_HOLD_FLOOR = 4
endif

# The repair at global route swapped about 2,150 cells to SLVT in the congested
# middle region (the expert map and the link inputs), where the extracted wires later
# left them 57 ps or more of slack (runs/vt-01.rst). The wide-memory derivative's ECO
# gives back to LVT every SLVT cell outside the clock tree that keeps 20 ps of
# slack, a margin over the LVT master's 22% longer delay at the median.
ifeq ($(BLOCK_SRAM),wide)
export ECO_VT_RECOVER_FLOOR = 20
endif

# routing: M2 to M7 for signals, clocks from M4
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/route_finish.tcl
