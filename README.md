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

<img src="runs/place-01.png" width="240" alt="placed layout, run place-01">

The design is **not signed off**. It has been synthesized and placed at full
size; the clock tree, routing and the full sign-off run have not been made.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 1.35 GHz (740.7 ps) at SS | placed WNS -362.8 ps (not met) | place-01 |
| register port clock | 200 MHz | not timed with a layout yet | |
| cells | about 85,000 (ceiling 170,000) | 67,657 synthesized at `NUM_LANES` 8 | synthesis |
| outline | 1.6:1 at 63% starting utilization | 233.1 x 372.9 um core, 63.0% | place-01 |
| SLVT share | at most 35% of cells | 27.8% after placement | place-01 |
| grid share of M6, M7 tracks | at most 20%, 25% | 16.2%, 21.7% | place-01 |
| static IR drop | at most 3% per rail | not measured (estimate 4.4%) | |
| layers | M1 to M7, no shape on M8, M9 | placement only | place-01 |
| count pass | at least 1000 tokens per kcycle | 1000 | bench workload |
| transmit | at least 990 flits per kcycle | 1000 | bench workload |
| receive | at least 990 beats per kcycle | 1000 | bench workload |
| first-address latency | at most 280 cycles | 270 | bench workload |

The bench figures come from the sign-off command's bench check on the RTL
(`signoff run signoff/lazulite_edm.toml --only lock,design,bench,mutants,coverage`).

## Status

Closed: specification and interface description, Murphi models of the lane
pipeline and of the credit and return protocol, the RTL of every unit, the
self-checking testbench (twelve runs, passing), coverage, mutants, the
seven-layer platform, floorplan, power grid, scan swap and placement.

Open: placed timing (see runs/), scan stitching, clock tree, routing, IR drop,
the full sign-off run and the hand-off views. The open sign-off items stand in
`signoff/pending`.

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
command's lock, design, bench, coverage and mutant checks, synthesizes and
places the full design, checks the floorplan targets and runs the early
sign-off on the placed layout.

| Target | Does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the Murphi models and their failing variants |
| `make synth` | synthesis |
| `make platform floorplan place` | the seven-layer platform and the layout up to placement |
| `make check-floorplan` | the floorplan and scan targets on the placed layout |
| `make ci` | all of the above that CI runs |
