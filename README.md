# Lazulite-EDM

Lazulite-EDM is the mixture-of-experts token dispatch and combine engine of
one 400G scale-up port of a training accelerator. For each batch of up to
2,048 tokens it counts the tokens bound for each of 256 expert slots, turns
the counts into destination rows in each receiving rank's region, reads every
token row once over a 512-bit AXI4 manager and sends it to its eight experts
on a credit-based link port. Results come back on the link, are written to
their original positions over AXI4, and tokens are released in order to the
combine engine. The block is one flat level, `lazulite_edm`, in ASAP7 on a
seven-layer stack (M1 to M7) at 1.35 GHz, with 46 SRAM macros.

<img src="runs/route-01.png" width="240" alt="routed layout, run route-01">

The design is **not signed off**. The full-size layout routes with no router
violation, and the first full run of the sign-off command (run route-01)
passed 22 checks and failed on static IR drop, a few picoseconds of setup
and hold at the link receive pins, clock-pin slew at TT, and items of the
configuration that are corrected since. Every miss stands in
`signoff/pending` with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup | 1.35 GHz (740.7 ps) at SS | WNS -11.6 ps, 13 endpoints (not met) | route-01 |
| hold | 8 ps uncertainty, SS and FF | WNS -7.0 ps, 4 endpoints (not met) | route-01 |
| register port clock | 200 MHz | met | route-01 |
| cells | about 85,000 (ceiling 170,000) | 71,655 synthesized at `NUM_LANES` 8 | route-01 |
| outline | 1.6:1 at 63% starting utilization | 233.1 x 372.9 um core, 63.0%, 69.8% final | route-01 |
| SLVT share | at most 35% of cells | 27.8% after placement | place-01 |
| grid share of M6, M7 tracks | at most 20%, 25% | 16.2%, 21.7% | route-01 |
| static IR drop | at most 3% per rail | VDD 3.02%, VSS 6.07% (not met) | route-01 |
| layers | M1 to M7, no shape on M8, M9 or their vias | signals on M2 to M7, no shape above M7 (`scripts/check_gds_layers.py`), DRC and LVS pass | route-01 |
| clock-pin slew at TT | at most 60 ps | 156 ps at 198 pins (not met) | route-01 |
| count pass | at least 1000 tokens per kcycle | 1000 | bench workload |
| transmit | at least 990 flits per kcycle | 1000 | bench workload |
| receive | at least 990 beats per kcycle | 1000 | bench workload |
| first-address latency | at most 280 cycles | 272 | bench workload |

The bench figures come from the sign-off command's bench check on the RTL
(`signoff run signoff/lazulite_edm.toml --only lock,design,bench,mutants,coverage`).

## Status

Closed: specification and interface description, Murphi models of the lane
pipeline and of the credit and return protocol, the RTL of every unit, the
self-checking testbench (twelve runs, passing), coverage, mutants, gate-level
simulation, equivalence, the seven-layer platform, floorplan, power grid, scan
swap and stitching (16 chains), clock tree, routing, DRC and LVS.

Open: the last setup and hold picoseconds, IR drop at the lane-table macros,
clock-pin slew at the slot scan, a second full sign-off run with the
corrected configuration and its record in runs/signoff.csv, the scan shift
simulation, the four-state reset check and the hand-off views (LEF, Liberty,
SPEF).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, protocol models |
| rtl/ | the RTL; `rtl/files.f` lists it in compile order |
| sim/ | behavioural models of the SRAM macros and of the clock-gate cell |
| tb/, model/ | the testbench and its reference model |
| model/murphi/ | the protocol models (`make model`) |
| constraints/ | SDC of the functional and shift modes, and the flow's |
| flow/ | platform, floorplan, pins, grid and scan scripts, flow settings |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | the table of layout runs and their records |
| tools/ | everything that names the team's own tools; tools/README.rst says which tool runs each step |

## Building and testing

The project needs the installed ASAP7 platform and OpenROAD flow scripts, the
open tools of the machine (Verilator, OpenROAD, KLayout, rumur for `make
model`) and the sign-off command `signoff`, which judges every result. The
team's synthesis, layout, simulation and equivalence tools are described in
tools/README.rst.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, takes the full
design through synthesis, placement and routing, checks the floorplan and
scan targets and the router's result against the pending list, runs the early
sign-off on the placed layout, and proves the routed netlist equal to the RTL.
`make signoff` runs the whole sign-off on a fresh layout (about 40 minutes and
36 GB).

| Target | Does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the Murphi models and their failing variants |
| `make synth` | synthesis |
| `make platform floorplan place final layout` | the seven-layer platform and the layout through routing |
| `make equiv` | equivalence of the newest layout netlist with the RTL |
| `make signoff` | the whole sign-off |
| `make check-floorplan` | the floorplan and scan targets on the placed layout |
| `make ci` | all of the above that CI runs |
