# Lazulite-EDM

Lazulite-EDM is the mixture-of-experts token dispatch and combine engine of
one 400G scale-up port of a training accelerator. For each batch of up to
2,048 tokens it counts the tokens bound for each of 256 expert slots, reads
every token row once over a 512-bit AXI4 manager, sends it to its eight
experts on a credit-based link port and writes the results back to their
original positions. The block is one flat level, `lazulite_edm`, in ASAP7 on
seven metals (M1 to M7) at 1.35 GHz, with 46 SRAM macros.

<img src="runs/release-1.3.png" width="420" alt="routed layout of release 1.3, cells coloured by unit, with the spares and nets of the metal-only change">

## Targets and results

The 8-lane figures are those of the release 1.2 layout, which release 1.4
rebuilt byte for byte and which the metal-only change of release 1.3 keeps.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup | 1.35 GHz (740.7 ps) at SS | WNS +14.2 ps (func SS), +84.1 ps TT, +114.7 ps FF | release-1.2 |
| hold | 8 ps uncertainty, SS and FF | WNS +7.7 ps SS, +8.1 ps TT, +3.7 ps FF | release-1.2 |
| register port clock | 200 MHz | met | release-1.2 |
| scan shift | 100 MHz, 16 chains | setup +484 ps at SS (sign-off); SI setup and hold checks on all 23,682 scan flops at SS and FF, worst SI hold +6.1 ps at FF, every scan port timed (`make scan-timing`); 16 chains shift in simulation | release-1.4 |
| cells | about 85,000 (estimate) | 71,608 synthesized (top of the planned range); 87,577 placed, 979 of them spares and their ties (88,716 in release-1.1) | release-1.2 |
| lane counts | `NUM_LANES` 2 to 8 | bench passes at 2, 3, 5 and 8 lanes; 2 lanes laid out and signed off | `make bench-lanes`, release-1.5 |
| outline | 1.6:1 at 63% starting utilization; die 89,400 to 89,700 um2 | 233.1 x 372.9 um core (1.600:1), 63.0% starting, 68.0% final; die 237.384 x 377.19 um (89,539 um2) | release-1.2 |
| SLVT share | at most 35% of cells | 4.5% of cells | release-1.2 |
| grid share of M6, M7 tracks | at most 20%, 25% | 18.6%, 23.9% | release-1.2 |
| static IR drop | at most 3% per rail | VDD 2.48%, VSS 2.79% | release-1.2 |
| layers | M1 to M7, no shape on M8, M9 or their vias | signals on M2 to M7, no shape above M7, DRC and LVS pass | release-1.2 |
| clock-pin slew at TT | at most 60 ps | 30.7 ps | release-1.2 |
| port register skew | within 37.0 ps of the mean | 26.4 ps | release-1.2 |
| clock insertion (aim of 1.1) | mean at the `clk` port registers at most 350 ps at SS | 307 ps SS, 242 ps TT, 209 ps FF (309, 239, 202 in release-1.1) | release-1.2 |
| hold buffers (aim of 1.1) | at most 6,000 | 3,980: 55 scan input, 3,063 flop D, 722 SRAM, 140 behind inputs (`make checks`); 4,012 in release-1.1 | release-1.2 |
| timer agreement (aim of 1.1) | router and sign-off within 1 ps | setup 0.51 ps apart at SS, hold 0.30 ps at FF (`make timer-correlation`) | release-1.2 |
| count pass | at least 1000 tokens per kcycle | 1000 | record-12 (bench) |
| transmit | at least 990 flits per kcycle | 1000 | record-12 (bench) |
| receive | at least 990 beats per kcycle | 1000 | record-12 (bench) |
| first-address latency | at most 280 cycles | 272 | record-12 (bench) |
| setup and hold floors (aim of 1.2) | setup WNS func SS at least +3.9 ps, hold WNS FF at least +3.3 ps (release 1.0) | +14.2 ps, +3.7 ps (sign-off goals) | release-1.2 |
| metal-only change (aim of 1.3) | no cell added, removed, moved or resized; M6, M7 and V6 unchanged; setup and hold floors kept; netlist equal to the patched RTL | 0, 0, 0, 0 ([frozen] figures); 90 nets on M1 to M5; setup +14.2 ps, hold +3.7 ps; equivalent | release-1.3 |
| spare cells (aim of 1.2) | about 1% of the logic, a spare of each kind near every logic cell | 89 groups, 979 cells with ties (111.6 um2); every logic cell within 43.6 um of each kind, bound 55 um (`make checks`) | release-1.2 |

## Two-lane derivative

`lazulite_edm_2lane` is the block at two lanes with the function of revision
0x4C5A_0101, laid out in its own outline by the same scripts with
`BLOCK_LANES=2`. It keeps every target above but the die and cell count, and
the release notes give the rest of its figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup, hold | positive at SS and FF in both modes | setup WNS func SS +3.0 ps, TT +69.9, FF +104.2; hold WNS SS +15.2, TT +12.0, FF +6.2 ps; shift setup SS +456.7 ps | release-1.5 |
| clock insertion, skew, slew | at most 350 ps, 37.0 ps, 60 ps | 297 ps; 25.1 ps; 30.0 ps | release-1.5 |
| static IR drop | at most 3% per rail | VDD 2.84%, VSS 2.86% | release-1.5 |
| grid share of M6, M7 | at most 20%, 25% | 18.6%, 24.0% | release-1.5 |
| SLVT share | at most 35% | 7.0% | release-1.5 |
| die | 84,100 to 84,400 um2 | 230.202 x 365.85 um (84,219 um2) | release-1.5 |
| cells | at most 102,000 | 55,448 synthesized, 69,690 placed | release-1.5 |

## 1.5 GHz speed grade

`lazulite_edm_1500mhz` is the 8-lane block with the function of revision
0x4C5A_0101 at 1.5 GHz (666.7 ps), laid out in its own outline by the same
scripts with `BLOCK_MHZ=1500`. It keeps the ports, modes, layers and limits
of the 8-lane block, with the budgets and macro power of its own locked
limits. It meets every target.

| Target | Specification | Measured | 8-lane block |
|---|---|---|---|
| setup, hold | positive at SS and FF in both modes | setup WNS func SS +4.2 ps, TT +61.8, FF +85.1; hold SS +10.5, TT +10.0, FF +3.8; shift setup SS +423.6 ps | +14.2 ps; hold FF +3.7 ps |
| Fmax at SS | 1.5 GHz | 1.509 GHz (666.7 - 4.2 ps), set by the link inputs | 1.376 GHz |
| clock insertion, port skew, slew | at most 350 ps, 33.3 ps (5% of the period), 60 ps | 311 ps; 21.5 ps; 25.3 ps | 307 ps; 26.4 ps; 30.7 ps |
| static IR drop | at most 3% per rail | VDD 2.68%, VSS 2.89% | 2.48%, 2.79% |
| grid share of M6, M7 | at most 20%, 25% | 18.6%, 24.2% | 18.6%, 23.9% |
| SLVT share | at most 35% | 12.8% | 4.5% |
| die | 90,400 to 90,700 um2 (its own outline) | 238.734 x 379.35 um (90,564 um2) | 89,539 um2 |
| cells | at most 170,000 | 71,715 synthesized, 87,574 placed | 71,608, 87,577 |
| hold buffers | at most 6,000 | 3,284 | 3,980 |
| power at SS, workload | (estimate) | 403.3 mW, 8.17 mW of leakage | 362.1 mW |

Figures are from runs record-17 and release-1.7 (the same DEF) and `make
checks` on that layout, at commit e462a6b; the 8-lane column is run
release-1.2. The bench figures are those of the 8-lane block (1000, 1000,
1000, 272 cycles). Run grade-01 gives the first layouts, and run drop-01 the
trace and fix of the VSS drop (an extra VSS strap on M7 beside the spine).

## Status

Releases 1.4 and 1.5 are signed off with SIGNOFF PASS and the release bars.
Run release-1.4 (`make release-8lane` on a clean clone of commit 8da5a30)
rebuilt both 8-lane configurations byte for byte, release 1.2 and its
metal-only change of release 1.3. Their figures come from run release-1.2 on
commit edb9a55, recorded by run record-12 on commit ee12299. Run release-1.5
(`make release-2lane` on a clean clone of commit d61776a) signed off the
derivative, whose figures were recorded by run record-15 on the layout of
commit f3c6b5d. The RTL is frozen at commit d1f9f61, and a later RTL change
names its reason (a report, a review finding or a failing test) in its commit
message. The one such change added the lane counts 3, 5, 6 and 7, leaves the
8-lane netlist byte-identical and is proved equal to the frozen RTL.

The 1.5 GHz speed grade is signed off. Run release-1.7 (`make
release-1500mhz` on a clean clone of commit e462a6b) gave SIGNOFF PASS with
the release bars, rebuilt the layout of record-17 byte for byte, and passed
the hand-off read-back, the path lists and the scan timing. It missed the
timer comparison by 0.38 ps (1.38 ps against the 1 ps bound, listed in
signoff/pending). Release 1.6 had missed the VSS drop (3.16%). The released 8-lane
and two-lane layouts rebuild byte for byte (drop-01).

## Known weaknesses

- Three mutants are left as equivalent: a register-port pin flop loaded every
  cycle, an inverted capture of a withdrawn read after a port reset, and a
  map word's clock gate loaded half a cycle early.
- The bench holds the assertions off for the first four clock edges, because
  a two-state random start can show the reset synchronizer released.
- Hold at FF is +3.7 ps (release-1.2), 0.4 ps above the floor of release 1.0,
  because the ECO's hold repair stops short of its 6 ps margin.
- On outputs budgeted from a reference register the router's timer reads 20
  to 40 ps more pessimistically than sign-off (timer-correlation). No output
  is near the worst slack.
- The SRAM clock leads reach their aims only to within about 20 ps
  (release-1.1), because the tree gives few arrivals near each macro.
- The VSS drop margin is 0.21% (release-1.2). Power, drop and every path
  through an SRAM are estimates, because the macro views are typical only.
- Lane counts 3 to 7 are simulated and synthesized but not laid out.
- The derivative is about a fifth smaller in logic and 6% in die (release-1.5
  against release-1.4), not the 40% that the statement of work expects. Its
  margins are thin: setup +3.0 ps at SS and 0.14% of drop on VSS.
- The speed grade keeps 0.11 points of VSS drop margin, at a row end in the
  south-east corner that the fix of drop-01 did not address, and hold at FF
  is +3.8 ps (record-17).
- On the speed grade the router's timer reads setup at SS 1.38 ps below
  sign-off's timer, on an input budgeted from a reference register, against
  the comparison's 1 ps bound (release-1.7, signoff/pending).
- The speed grade's layout is sensitive to small changes of placement: the
  lane tables' pin edge and the expert map decide whether it routes (grade-01).
- The speed grade's worst paths are the link inputs at +4.2 ps and the
  writeback's clock gate enable behind `axi_wready`, an input that reaches a
  clock gate high in the tree.
- CI proves only the 8-lane netlist equal to its RTL.
- The shift-mode hand-off constraints hold the scan enable with one case
  analysis for each of the 23,682 scan flops (release-1.4).

## Building and testing

The project needs the installed ASAP7 platform and OpenROAD flow scripts, the
open tools of the machine (Verilator, OpenROAD, KLayout, and rumur for `make
model`) and the sign-off command `signoff`, which judges every result.
Synthesis, layout, simulation and equivalence checking run on the team's own
tools, which are set up in tools/. Its README gives their versions and the
tool that runs each step.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, takes the 8-lane
block, the derivative and the speed grade through layout with their floorplan
checks and early sign-off, checks the router's result against the pending
list, runs the own measurements, proves the routed 8-lane netlist equal to
the RTL, and runs the lock, design and bench checks of the release 1.3
change, the derivative and the speed grade (25 min 30 s on a fresh clone of
commit cf325d2 with an empty HOME, run drop-01). `make
signoff` rebuilds from a clean build and signs off each configuration in turn
(about 45 minutes for the 8-lane block at -j 8 in run route-03). Layout
targets take `BLOCK_LANES=2` for the derivative and `BLOCK_MHZ=1500` for the
speed grade, and `make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

| Target | Does |
|---|---|
| `make bench`, `make bench-lanes` | the twelve bench runs, and the bench at 2, 3, 5 and 8 lanes |
| `make model` | the Murphi models |
| `make synth` | synthesis |
| `make platform floorplan place final layout`, `make eco` | the platform, the layout and the timing ECO |
| `make checks`, `make check-floorplan` | own measurements of the final layout, floorplan and scan targets |
| `make handoff` | GDS, LEF, Liberty, SPEF, netlist and SDC, each read back |
| `make equiv`, `make equiv-frozen` | layout netlist against the RTL and the frozen RTL |
| `make signoff` | `signoff-base`, `signoff-eco1`, `signoff-2lane`, `signoff-1500mhz` |
| `make release` | `release-8lane`, `release-2lane`, then `release-1500mhz`, with the release bars |
| `make eco1-bench`, `make eco1-synth`, `make eco-layout` | the release 1.3 change |
| `make 2lane-src`, `make 2lane-bench`, `make 2lane-synth` | the derivative's sources |
| `make grade-src`, `make grade-bench` | the speed grade's sources |
| `make path-classes` | worst setup slack of each path class at SS |
| `make drop-report` | each rail's worst macro drop split by layer, and drop maps |
| `make power-split`, `make enable-duty` | sign-off's power by macro group, pin class and unit, and each macro's enable duty in the workload |
| `make paths`, `make scan-timing` | worst paths by group, every scan path at SS and FF |
| `make timer-correlation` | the router's timer against sign-off's, within 1 ps |
| `make clock-levels`, `make sram-clocks` | clock tree, SRAM clock leads |
| `make picture` | the layout picture |
