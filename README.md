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

## Derived levels

Each derived level is built by the same scripts from the function of revision
0x4C5A_0101: `lazulite_edm_2lane` at two lanes in its own outline
(`BLOCK_LANES=2`), `lazulite_edm_1500mhz` at 1.5 GHz (666.7 ps) in its own
outline (`BLOCK_MHZ=1500`), and `lazulite_edm_low_power` at 1.35 GHz with
every macro clock pin behind a clock gate of its own, in the 8-lane block's
outline, pins and bumps (`BLOCK_POWER=low`). Each keeps the ports, modes,
layers and limits of the 8-lane block, with the budgets, macro power, die and
goals of its own locked limits, and each meets every target.

| Target | Two lanes | 1.5 GHz | Low power |
|---|---|---|---|
| setup WNS, func SS, TT, FF | +3.0, +69.9, +104.2 ps | +4.2, +61.8, +85.1 ps (Fmax 1.509 GHz) | +7.6, +76.5, +117.9 ps (floor +3.9) |
| hold WNS, SS, TT, FF | +15.2, +12.0, +6.2 ps | +10.5, +10.0, +3.8 ps | +17.0, +10.7, +5.3 ps (floor +3.3) |
| shift setup at SS | +456.7 ps | +423.6 ps | +552.2 ps |
| clock insertion (at most 350 ps), port skew, slew at TT (at most 60 ps) | 297 ps, 25.1 ps, 30.0 ps | 311 ps, 21.5 ps (bound 33.3), 25.3 ps | 307 ps, 20.4 ps (bound 37.0), 30.5 ps |
| static IR drop (at most 3% per rail) | VDD 2.84%, VSS 2.86% | VDD 2.68%, VSS 2.89% | VDD 1.57%, VSS 2.10% |
| grid share of M6, M7 (at most 20%, 25%) | 18.6%, 24.0% | 18.6%, 24.2% | 18.6%, 23.9% |
| SLVT share (at most 35%) | 7.0% | 12.8% | 9.2% |
| die | 230.202 x 365.85 um (84,219 um2, goal 84,100 to 84,400) | 238.734 x 379.35 um (90,564 um2, goal 90,400 to 90,700) | 237.384 x 377.19 um (89,539 um2, the 8-lane block's, goal 89,400 to 89,700) |
| cells synthesized, placed | 55,448, 69,690 | 71,715, 87,574 | 71,541, 87,788 |
| hold buffers (at most 6,000) | 3,293 | 3,284 | 3,352 |
| power at SS, workload | 305.6 mW (estimate) | 403.3 mW (estimate) | 206.0 mW, goal at most 250 (estimate) |
| runs | release-1.5 | record-17, release-1.7 | record-18, release-1.8 |

The 8-lane block reads setup +14.2 ps, hold +3.7 ps at FF, 307 ps of
insertion, VDD 2.48% and VSS 2.79%, 4.5% SLVT, 3,980 hold buffers and
362.1 mW (release-1.2). Power is an estimate at every level, because the
macro views are typical only and charge each clock pin 1.345 pJ on every
edge. The bench figures of every level are those of the 8-lane block (1000,
1000, 1000, 272 cycles). The low-power figures are those of runs record-18
and release-1.8 (the same DEF, commit 13fba8b).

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
signoff/pending). Release 1.6 had missed the VSS drop (3.16%).

The power-recovered revision is signed off. Run release-1.8 (`make
release-low-power` on a clean clone of commit 13fba8b) gave SIGNOFF PASS
with the release bars at 206.0 mW, rebuilt the layout of record-18 byte for
byte (md5 816677ef), and passed the hand-off read-back, the drop-in check
against release 1.2, the path lists, the scan timing and the timer
comparison.

Every released layout rebuilds byte for byte with the flow of release 1.8: a
clean clone of commit f40f971 gave the routed DEFs of releases 1.2, 1.3, 1.5
and 1.7 (md5 b918f15c, 910c2ad4, 7b6ae760, ff27c9fb), and `make
equiv-frozen` proved the 8-lane netlist equal to the RTL frozen at d1f9f61
(release-1.8).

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
- CI proves only the 8-lane and the power-recovered revision's netlists equal
  to their RTL, and leaves the speed grade's layout to `make
  release-1500mhz`.
- The power-recovered revision's RTL is shown identical to revision
  0x4C5A_0101 outside the SRAM wrappers by comparing the two elaborated
  netlists (`make equiv-low-power-rtl`), because the equivalence checker does
  not compare RTL with RTL. That is sufficient for equivalence but is not a
  proof. The wrapper proofs exclude a register-file read of the word written
  in the same cycle, which both macro models leave unknown.
- The revision's power rests on the workload's duties (run power-01). Its
  single batch of 256 tokens touches one index-buffer macro, one offset table
  and one scoreboard macro, so the figure is that workload's.
- In the revision the macro clock taps are chosen with the tap buffer's delay
  alone and moved once with the gate's, so the macro arrivals spread from 223
  to 321 ps at SS (record-18).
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
block, the derivative and the power-recovered revision through layout with
their floorplan checks and early sign-off, checks the router's result against
the pending list, runs the own measurements, proves the routed 8-lane netlist
equal to the RTL, runs the lock, design and bench checks of the release 1.3
change, the derivative, the speed grade and the revision, and the revision's
drop-in check, read-data assertions, wrapper proofs and RTL comparison, and
proves the revision's routed netlist equal to its RTL (21 min 4 s, 12 of 12
passed, on a fresh clone of commit f8c8d7a with an empty HOME, run release-1.8). The speed grade's layout is left to `make release-1500mhz`. `make
signoff` rebuilds from a clean build and signs off each configuration in turn
(34 minutes for the revision at -j 8 in run record-18). Layout targets take
`BLOCK_LANES=2` for the derivative, `BLOCK_MHZ=1500` for the speed grade and
`BLOCK_POWER=low` for the power-recovered revision, and `make signoff
SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

| Target | Does |
|---|---|
| `make bench`, `make bench-lanes` | the twelve bench runs, and the bench at 2, 3, 5 and 8 lanes |
| `make model` | the Murphi models |
| `make synth` | synthesis |
| `make platform floorplan place final layout`, `make eco` | the platform, the layout and the timing ECO |
| `make checks`, `make check-floorplan` | own measurements of the final layout, floorplan and scan targets |
| `make handoff` | GDS, LEF, Liberty, SPEF, netlist and SDC, each read back |
| `make equiv`, `make equiv-frozen` | layout netlist against the RTL and the frozen RTL |
| `make signoff` | `signoff-base`, `signoff-eco1`, `signoff-2lane`, `signoff-1500mhz`, `signoff-low-power` |
| `make release` | `release-8lane`, `release-2lane`, `release-1500mhz`, then `release-low-power`, with the release bars |
| `make eco1-bench`, `make eco1-synth`, `make eco-layout` | the release 1.3 change |
| `make 2lane-src`, `make 2lane-bench`, `make 2lane-synth` | the derivative's sources |
| `make grade-src`, `make grade-bench` | the speed grade's sources |
| `make low-power-src`, `make low-power-bench` | the power-recovered revision's sources |
| `make dropin-check` | the revision's LEF against release 1.2's and its supply sources against the 8-lane block's |
| `make read-data-check`, `make wrapper-proof`, `make equiv-low-power-rtl` | the revision's read-data assertions, gated wrappers against ungated, RTL against revision 0x4C5A_0101 (`make read-data-fault`, `wrapper-proof-fault` and `equiv-low-power-rtl-fault` show each failing on a changed copy) |
| `make path-classes` | worst setup slack of each path class at SS |
| `make drop-report` | each rail's worst macro drop split by layer, and drop maps |
| `make power-split`, `make enable-duty` | sign-off's power by macro group, pin class and unit, and each macro's enable duty in the workload |
| `make paths`, `make scan-timing` | worst paths by group, every scan path at SS and FF |
| `make timer-correlation` | the router's timer against sign-off's, within 1 ps |
| `make clock-levels`, `make sram-clocks` | clock tree, SRAM clock leads |
| `make picture` | the layout picture |
