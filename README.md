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

<img src="runs/release-1.3.png" width="420" alt="routed layout of release 1.3, cells coloured by unit, macro groups labelled, spare groups marked, the spares and nets of the change drawn over them">

**Release 1.5.** The two-lane derivative `lazulite_edm_2lane` is **signed
off**: `make release-2lane` on a clean clone of commit d61776a, from an
empty build folder, gave SIGNOFF PASS with the release bars, and its
hand-off views were written and read back (run release-1.5,
runs/release-1.5.rst, picture runs/release-1.5.png). It is the block at two
lanes with the function of revision 0x4C5A_0101, laid out in its own outline
(230.202 x 365.85 um) by the same scripts with `BLOCK_LANES=2`, and its
views are named so that one chip database holds both blocks
(doc/integration.rst). The second table below gives its figures.

**Release 1.4.** Both 8-lane configurations are **signed off** again:
`make release-8lane` on a clean clone of commit 8da5a30 gave SIGNOFF PASS
with the release bars for releases 1.2 and 1.3, whose layouts it rebuilt
byte for byte (run release-1.4). The shift constraints now hold the scan
enable at the scan flops rather than at the port, since the clock gates lost
their rising arc in the timer under the old constraints and 10,844 registers
behind them went untimed in the project's own sessions (run shift-01). Every
scan path is now timed at SS and FF, no shift path misses, and no metal
change was needed. The worst-path list is timed as sign-off times it and
agrees with the sign-off report.

**Release 1.3.** Revision 0x4C5A_0101 is **signed off**: `make release` on
a clean clone of commit 4a45ade, from an empty build folder, rebuilt release
1.2 and the change, and the sign-off command gave SIGNOFF PASS with the
release bars for both configurations; the hand-off views of both layouts
were written and read back (run release-1.3, runs/release-1.3.rst). The
revision ignores a transmit credit that would raise the credit count above
its depth and reports it in `ERROR[6]` (doc/interface.rst). It is a
metal-only change on the routed layout of release 1.2: the RTL and bench
changes are patches in eco/, and `make eco-layout` wires 43 spare cells and
routes 90 nets on M1 to M5, with no cell added, removed, moved or resized
and M6, M7 and V6 unchanged (run eco-01, its own configuration
signoff/lazulite_edm_eco1.toml with a [frozen] table). The picture shows
the logic cells by unit, the macro groups, the spare groups (black marks),
the spares taken (blue) and the new and rerouted nets (red, orange). Its
timing is that of release 1.2 (setup +14.2 ps at SS, hold +3.7 ps at FF),
and the table below gives the figures of release 1.2, which 1.3 keeps.

**Release 1.2** is the base of 1.3 and rebuilds from its own commit: `make release` on a
clean clone of commit edb9a55, from an empty build folder, gave SIGNOFF PASS
with the sign-off command's release bars, the project's own measurements
passed, the router's timer agreed with sign-off's within 1 ps, and the
hand-off views were written and read back (run release-1.2,
runs/release-1.2.rst, which also lists the worst paths of each group). The
figures below come from that run and are recorded in runs/signoff.csv by a
whole sign-off of their own, since the command records in no release run.
Release 1.2 keeps the function, RTL, outline, grid and limits of release 1.1
and adds 89 groups of spare cells to the base layers (979 cells with their
ties, 111.6 um2), so that a later fix can be made in the metal layers alone.
Its timing ECO now times on the sign-off's parasitics, detailed routing
closes in one call, and the hand-off has timing models of the shift mode.

Release 1.4 rebuilds from commit 8da5a30, release 1.3 from 4a45ade, release 1.2 from edb9a55, release 1.1 from 05db567 and release 1.0 from 4ad63b1. The
RTL is frozen at commit d1f9f61; the one later change, which added the lane
counts 3, 5, 6 and 7, leaves the 8-lane netlist byte-identical and is proved
equal to the frozen RTL. doc/release_notes.rst lists what each release
contains.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup | 1.35 GHz (740.7 ps) at SS | WNS +14.2 ps (func SS), +84.1 ps TT, +114.7 ps FF | release-1.2 |
| hold | 8 ps uncertainty, SS and FF | WNS +7.7 ps SS, +8.1 ps TT, +3.7 ps FF | release-1.2 |
| register port clock | 200 MHz | met | release-1.2 |
| scan shift | 100 MHz, 16 chains | setup +484 ps at SS (sign-off); SI setup and hold checks on all 23,682 scan flops at SS and FF, worst SI hold +6.1 ps at FF, every scan port timed (`make scan-timing`); 16 chains shift in simulation | release-1.4 |
| cells | about 85,000 (estimate) | planned size 71,608 synthesized at `NUM_LANES` 8, the top of the range; 87,577 cells placed, 979 of them spares and their ties (88,716 in 1.1) | release-1.2 |
| lane counts | `NUM_LANES` 2 to 8 | bench passes at 2, 3, 5 and 8 lanes; the 2-lane derivative is laid out and signed off (table below) | `make bench-lanes`, release-1.5 |
| outline | 1.6:1 at 63% starting utilization; die 89,400 to 89,700 um2 | 233.1 x 372.9 um core (1.600:1), 63.0% starting, 68.0% final; die 237.384 x 377.19 um (89,539 um2) | release-1.2 |
| SLVT share | at most 35% of cells | 4.5% of cells | release-1.2 |
| grid share of M6, M7 tracks | at most 20%, 25% | 18.6%, 23.9% | release-1.2 |
| static IR drop | at most 3% per rail | VDD 2.48%, VSS 2.79% | release-1.2 |
| layers | M1 to M7, no shape on M8, M9 or their vias | signals on M2 to M7, no shape above M7, DRC and LVS pass | release-1.2 |
| clock-pin slew at TT | at most 60 ps | 30.7 ps | release-1.2 |
| port register skew | within 37.0 ps of the mean | 26.4 ps (the sign-off's figure) | release-1.2 |
| clock insertion (release 1.1 and 1.2 aim) | mean at the `clk` port registers at most 350 ps at SS | 307 ps SS, 242 ps TT, 209 ps FF (309, 239, 202 in 1.1) | release-1.2 |
| hold buffers (release 1.1 and 1.2 aim) | at most 6,000 | 3,980: 55 scan input, 3,063 flop D, 722 SRAM, 140 behind inputs (`make checks`); 4,012 in 1.1 | release-1.2 |
| timer agreement (release 1.1 and 1.2 aim) | router and sign-off within 1 ps on worst setup and hold | setup 0.51 ps apart at SS, hold 0.30 ps at FF (`make timer-correlation`) | release-1.2 |
| count pass | at least 1000 tokens per kcycle | 1000 | bench workload |
| transmit | at least 990 flits per kcycle | 1000 | bench workload |
| receive | at least 990 beats per kcycle | 1000 | bench workload |
| first-address latency | at most 280 cycles | 272 | bench workload |
| setup and hold floors (release 1.2 aim) | setup WNS func SS at least +3.9 ps, hold WNS FF at least +3.3 ps (release 1.0) | +14.2 ps, +3.7 ps (sign-off goals) | release-1.2 |
| metal-only change (release 1.3 aim) | no cell added, removed, moved or resized; M6, M7 and V6 unchanged; setup and hold floors kept; netlist equal to the patched RTL | 0, 0, 0, 0 ([frozen] figures); 90 nets on M1 to M5; setup +14.2 ps, hold +3.7 ps; equivalent | release-1.3 |
| spare cells (release 1.2 aim) | about 1% of the logic, a spare of each kind near every logic cell | 89 groups, 979 cells with ties (111.6 um2); every logic cell within 43.6 um of each kind, bound 55 um (`make checks`) | release-1.2 |

The two-lane derivative `lazulite_edm_2lane` keeps every target above and
has these figures of its own, all from run release-1.5 unless named:

| Target | Specification | Measured | Run |
|---|---|---|---|
| verdict | SIGNOFF PASS with the release bars and the locked limits of the derivative | SIGNOFF PASS | release-1.5 |
| setup, hold | positive at SS and at FF in both modes | setup WNS func SS +3.0 ps, TT +69.9, FF +104.2; hold WNS SS +15.2, TT +12.0, FF +6.2 ps; shift setup SS +456.7 ps | release-1.5 |
| scan paths | every shift path timed at SS and FF | SI setup and hold checks on every scan flop, every scan port timed (`make scan-timing BLOCK_LANES=2`) | release-1.5 |
| cells | at most 102,000 | 55,448 synthesized, 69,690 placed | release-1.5 |
| outline | 1.6:1 at 63% of its own first synthesis; die 84,100 to 84,400 um2 | 225.882 x 361.530 um core (1.601:1), 62.95% starting, 67.0% final; die 230.202 x 365.85 um (84,219 um2) | release-1.5 |
| count pass, transmit, receive | at least 250 tokens, 990 and 990 beats per kcycle | 250, 1000, 1000 | release-1.5 (bench) |
| first-address latency | at most 280 cycles | 278 | release-1.5 (bench) |
| static IR drop | at most 3% per rail | VDD 2.84%, VSS 2.86% | release-1.5 |
| grid share of M6, M7 tracks | at most 20%, 25% | 18.6%, 24.0% | release-1.5 |
| SLVT share | at most 35% of cells | 7.0% | release-1.5 |
| hold buffers | at most 6,000 | 3,293: 79 scan input, 2,920 flop D, 132 SRAM, 162 behind inputs | release-1.5 |
| spare cells | 1% of the logic, each kind within 55 um | 78 groups, 858 cells with ties; 39.1 um at most | release-1.5 |
| clock insertion, skew, slew | mean at most 350 ps at SS; port skew within 37.0 ps; slew at most 60 ps at TT | 297 ps; 25.1 ps; 30.0 ps | release-1.5 |
| timer agreement | within 1 ps | setup 0.27 ps, hold 0.01 ps apart | `make timer-correlation BLOCK_LANES=2` on the release layout |
| size against the 8-lane block | about 40% smaller (statement of work) | cells -22.5% synthesized, -20.4% placed; cell area -18.1%; macro area -3.9%; die -5.9%; power 305.6 mW, -15.6% (specification, Size) | release-1.4, release-1.5 |

The bench figures come from the sign-off command's bench check on the RTL.
Power at SS in the workload is 362 mW, 312 mW of it the macros, whose views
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
from 2 to 8 in simulation, release 1.0, for release 1.1 the clock tree, the
SRAM clock leads, the scan restitching after the tree, the hold repair and the
agreement of the router's timer with sign-off's, and for release 1.2 the
spare cells, the ECO's extraction, the single route call and the timing
models of the shift mode, release 1.3 as a metal-only change, for release
1.4 the timing of every scan path in the shift mode and a path list that
agrees with sign-off, and release 1.5, the two-lane derivative.

RTL freeze: the RTL is frozen at commit d1f9f61. An RTL change from then on
names its reason (a report, a review finding or a failing test) in its
commit message.

Known weaknesses: three mutants are left as equivalent (a register-port pin
flop loaded every cycle, an inverted capture of a withdrawn read after a
port reset, and a map word's clock gate loaded half a cycle early); the
bench holds the design's assertions off for the first four clock edges,
because a two-state random start can show the reset synchronizer released.
Hold at FF is +3.7 ps, 0.4 ps above the floor of release 1.0, because the
ECO's hold repair stops short of its 6 ps margin. For outputs whose
budgets count from a reference register the router's timer reads 20 to
40 ps more pessimistically than sign-off (run timer-correlation); no output
is near the worst slack. The SRAM clock leads reach their aims only to
within about 20 ps, because the tree gives few arrivals near each macro.
The VSS drop margin is 0.21%. Lane counts 3 to 7 are simulated and
synthesized but not laid out. The two-lane derivative is about a fifth
smaller in logic and 6% smaller in die, rather than the 40% that the
statement of work expects, and its margins are thin: setup +3.0 ps at SS and
0.14% of drop on VSS. CI proves only the 8-lane netlist equal to its RTL.
The shift-mode hand-off constraints hold the scan enable with one case
analysis for each of the 23,682 scan flops.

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
| eco/ | the release 1.3 change as patches on the frozen RTL, bench and model |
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
placed layout, proves the routed netlist equal to the RTL, runs the lock,
design and bench checks of the release 1.3 configuration and of the two-lane
derivative on their patched sources, and takes the derivative through its own
flow, floorplan check and early sign-off (24 min 49 s on a fresh clone, and
26 min 20 s on a clean clone of 02576d4 with a sign-off running beside it). `make signoff`
rebuilds the layout from a clean build and runs the own measurements and the
whole sign-off (about 45 minutes and 36 GB), then builds the metal-only
change of release 1.3 on that layout and runs its own configuration, then
does the same for the derivative. Every layout target takes `BLOCK_LANES=2`
for the derivative, whose build folder is build/2lane. The figures of runs/signoff.csv are renewed with `make
signoff SIGNOFF_FLAGS=--record`.

| Target | Does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the Murphi models and their failing variants |
| `make synth` | synthesis |
| `make platform floorplan place final layout` | the seven-layer platform and the layout through routing |
| `make eco` | the timing ECO on the routed layout |
| `make checks` | SLVT share, utilization, grid share per layer, clock arrival, scan shift, reset from unknown and hold buffers by class on the final layout |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, plain SDC per mode and corner and the grid-share report, each read back |
| `make equiv` | equivalence of the newest layout netlist with the RTL |
| `make signoff` | the whole sign-off of release 1.2, of the release 1.3 change and of the derivative (`signoff-base`, `signoff-eco1`, `signoff-2lane` one at a time) |
| `make eco1-bench`, `make eco1-synth` | the patched bench and synthesis of release 1.3 under build/eco |
| `make eco-layout` | the metal-only change of release 1.3 on the release 1.2 layout |
| `make picture` | the layout picture with cells coloured by unit |
| `make release` | `release-8lane`: the whole sign-off of both 8-lane configurations with the release bars, the hand-off views, worst paths and scan timing of both layouts, the timer comparison and the 8-lane netlist against the frozen RTL; then `release-2lane`: the same for the derivative |
| `make paths` | the worst setup paths at SS and hold paths at FF by group, in sign-off's timer, held to the sign-off report within 0.5 ps |
| `make scan-timing` | register clocks in both modes, SI checks on every scan flop and the slack of every scan port in the shift mode, at SS and FF |
| `make 2lane-src`, `make 2lane-bench`, `make 2lane-synth` | the derivative's sources, bench and synthesis under build/2lane |
| `make timer-correlation` | worst setup at SS and hold at FF in the router's timer and in sign-off's, on sign-off's parasitics, within 1 ps |
| `make clock-levels`, `make sram-clocks` | the clock tree level by level, and the clock lead and slacks of each SRAM group |
| `make bench-lanes` | the testbench runs at 2, 3, 5 and 8 lanes against the throughput and latency bounds |
| `make equiv-frozen` | equivalence of the 8-lane netlist with the RTL frozen at d1f9f61 |
| `make check-floorplan` | the floorplan and scan targets on the placed layout |
| `make ci` | all of the above that CI runs |
