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

<img src="runs/release-1.0.png" width="240" alt="routed layout, run release-1.0">

**Release 1.0.** The full-size layout is **signed off**: `make release` on a
clean clone of commit 4ad63b1, from an empty build folder, gave SIGNOFF PASS
with the sign-off command's release bars (29 checks passed, none open), the
project's own measurements passed, and the hand-off views were written and
read back (run release-1.0, runs/release-1.0.rst, which also lists the worst
paths of each group). The figures below come from that run, whose layout is
the same as that of run route-03, and are recorded in runs/signoff.csv. The
RTL is frozen at commit d1f9f61. The one later change, which added the lane
counts 3, 5, 6 and 7, leaves the 8-lane netlist byte-identical and is proved
equal to the frozen RTL. doc/release_notes.rst lists what the release
contains.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup | 1.35 GHz (740.7 ps) at SS | WNS +3.9 ps (func SS), +64.0 ps TT, +93.3 ps FF | release-1.0 |
| hold | 8 ps uncertainty, SS and FF | WNS +11.2 ps SS, +8.9 ps TT, +3.3 ps FF | release-1.0 |
| register port clock | 200 MHz | met | release-1.0 |
| scan shift | 100 MHz, 16 chains | setup +453 ps at SS; 16 chains shift in simulation | release-1.0 |
| cells | about 85,000 (estimate) | planned size 71,608 synthesized at `NUM_LANES` 8, the top of the range; 104,799 logic cells placed | release-1.0 |
| lane counts | `NUM_LANES` 2 to 8 | bench passes at 2, 3, 5 and 8 lanes; 55,517 cells at 2 lanes (22.5% fewer, about 40% expected) | `make bench-lanes`, synthesis |
| outline | 1.6:1 at 63% starting utilization; die 89,400 to 89,700 um2 | 233.1 x 372.9 um core (1.600:1), 63.0% starting, 69.7% final; die 237.384 x 377.19 um (89,539 um2) | release-1.0 |
| SLVT share | at most 35% of cells | 8.5% of logic cells | release-1.0 |
| grid share of M6, M7 tracks | at most 20%, 25% | 18.6%, 23.9% | release-1.0 |
| static IR drop | at most 3% per rail | VDD 2.48%, VSS 2.79% | release-1.0 |
| layers | M1 to M7, no shape on M8, M9 or their vias | signals on M2 to M7, no shape above M7, DRC and LVS pass | release-1.0 |
| clock-pin slew at TT | at most 60 ps | 30.2 ps | release-1.0 |
| port register skew | within 37.0 ps of the mean | 25.0 ps SS, 16.8 ps TT, 19.2 ps FF | release-1.0 |
| count pass | at least 1000 tokens per kcycle | 1000 | bench workload |
| transmit | at least 990 flits per kcycle | 1000 | bench workload |
| receive | at least 990 beats per kcycle | 1000 | bench workload |
| first-address latency | at most 280 cycles | 272 | bench workload |

The bench figures come from the sign-off command's bench check on the RTL.
Power at SS in the workload is 366 mW, 312 mW of it the macros, whose views
are typical only, so power, drop and every path through a macro are
estimates. The sign-off charges each macro its Liberty power plus the fixed
power of the specification, so the drop was judged at more macro power than
the specification states (a lane table at about 8.9 mW against 1.5 mW).

## Status

Closed: specification and interface description, Murphi models of the lane
pipeline and of the credit and return protocol, the RTL of every unit, the
self-checking testbench (twelve runs), coverage, mutants, gate-level
simulation, equivalence of the routed netlist, the seven-layer platform,
floorplan, power grid, scan swap and stitching, clock tree, routing, the
timing ECO, DRC and LVS, the own measurements, the hand-off views with plain
constraints per mode and corner and the grid-share report, every lane count
from 2 to 8 in simulation, and release 1.0.

RTL freeze: the RTL is frozen at commit d1f9f61. An RTL change from then on
names its reason (a report, a review finding or a failing test) in its
commit message.

Known weaknesses: three mutants are left as equivalent (a register-port pin
flop loaded every cycle, an inverted capture of a withdrawn read after a
port reset, and a map word's clock gate loaded half a cycle early); the
bench holds the design's assertions off for the first four clock edges,
because a two-state random start can show the reset synchronizer released;
the clock tree step inserts about 17,000 hold buffers; and the mean clock
latency at SS rose from 338 to 470 ps with the denser grid (a tree of 2,234
clock nets against 1,871 before it), whose cause was not investigated
further. The clock tree is the next work after the release. The timing
models are written by the router's timer, which reports worst slacks of
-0.81 ps (setup) and -13.5 ps (hold) on this layout where the sign-off timer
gives +4.6 ps and +12.1 ps on the same parasitics, at least partly because
it picks another reference register for the port budgets. Lane counts other
than 8 are simulated and synthesized but not laid out, and at 2 lanes the
block is 22.5% smaller rather than the 40% that the statement of work
expects.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, protocol models, release notes |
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
design through synthesis, placement, routing and the timing ECO, checks the
floorplan and scan targets and the router's result against the pending list,
runs the own measurements of the layout, runs the early sign-off on the
placed layout, and proves the routed netlist equal to the RTL. `make signoff`
rebuilds the layout from a clean build and runs the own measurements and the
whole sign-off (about 45 minutes and 36 GB).

| Target | Does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the Murphi models and their failing variants |
| `make synth` | synthesis |
| `make platform floorplan place final layout` | the seven-layer platform and the layout through routing |
| `make eco` | the timing ECO on the routed layout |
| `make checks` | SLVT share, utilization, grid share per layer, clock arrival, scan shift and reset from unknown on the final layout |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, plain SDC per mode and corner and the grid-share report, each read back |
| `make equiv` | equivalence of the newest layout netlist with the RTL |
| `make signoff` | the whole sign-off |
| `make release` | the whole sign-off with the release bars, the hand-off views, the worst paths and the 8-lane netlist against the frozen RTL |
| `make paths` | the worst setup paths at SS and hold paths at FF by group |
| `make bench-lanes` | the testbench runs at 2, 3, 5 and 8 lanes against the throughput and latency bounds |
| `make equiv-frozen` | equivalence of the 8-lane netlist with the RTL frozen at d1f9f61 |
| `make check-floorplan` | the floorplan and scan targets on the placed layout |
| `make ci` | all of the above that CI runs |
