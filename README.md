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

<img src="runs/route-03.png" width="240" alt="routed layout, run route-03">

The full-size layout is **signed off**: the sign-off command's whole run on
the routed layout of run route-03 gave SIGNOFF PASS (28 checks passed, none
open), and the project's own measurements of that layout pass. Its figures
are recorded in runs/signoff.csv. The RTL is frozen at commit d1f9f61.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup | 1.35 GHz (740.7 ps) at SS | WNS +3.9 ps (func SS), +64.0 ps TT, +93.3 ps FF | route-03 |
| hold | 8 ps uncertainty, SS and FF | WNS +11.2 ps SS, +8.9 ps TT, +3.3 ps FF | route-03 |
| register port clock | 200 MHz | met | route-03 |
| scan shift | 100 MHz, 16 chains | setup +453 ps at SS; 16 chains shift in simulation | route-03 |
| cells | about 85,000 (ceiling 170,000) | 71,608 synthesized at `NUM_LANES` 8, 104,799 logic cells placed | route-03 |
| outline | 1.6:1 at 63% starting utilization | 233.1 x 372.9 um core (1.600:1), 63.0% starting, 69.7% final | route-03 |
| SLVT share | at most 35% of cells | 8.5% of logic cells | route-03 |
| grid share of M6, M7 tracks | at most 20%, 25% | 18.6%, 23.9% | route-03 |
| static IR drop | at most 3% per rail | VDD 2.48%, VSS 2.79% | route-03 |
| layers | M1 to M7, no shape on M8, M9 or their vias | signals on M2 to M7, no shape above M7, DRC and LVS pass | route-03 |
| clock-pin slew at TT | at most 60 ps | 30.2 ps | route-03 |
| port register skew | within 37.0 ps of the mean | 25.0 ps SS, 16.8 ps TT, 19.2 ps FF | route-03 |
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
timing ECO, DRC and LVS, the own measurements and the hand-off views.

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
further.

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
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC, each read back |
| `make equiv` | equivalence of the newest layout netlist with the RTL |
| `make signoff` | the whole sign-off |
| `make check-floorplan` | the floorplan and scan targets on the placed layout |
| `make ci` | all of the above that CI runs |
