# Lazulite-EDM

Lazulite-EDM is the mixture-of-experts token dispatch and combine engine of
one 400G scale-up port of a training accelerator. For each batch of up to
2,048 tokens it counts the tokens bound for each of 256 expert slots, reads
every token row once over a 512-bit AXI4 manager, sends it to its eight
experts on a credit-based link port and writes the results back to their
original positions. The block is one flat level, `lazulite_edm`, in ASAP7 on
seven metals (M1 to M7) at 1.35 GHz, with 46 SRAM macros.

<img src="runs/release-2.0.png" width="320" alt="layout of the 8-lane block by unit, record-20">

Release 2.0 is revision 0x4C5A_0102 at every level: a parity is freed only
once its batch has been released and its last flit issued, and `cfg_rst_n`
itself holds the register port's acknowledge, error and request to the core
low. Every level is laid out afresh from rtl/ and signed off (runs repair-01
and repair-02).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup | 1.35 GHz (740.7 ps) at SS | WNS +6.0 ps func SS, +79.8 ps TT, +116.0 ps FF | record-20 |
| hold | 8 ps uncertainty, SS and FF | WNS +9.8 ps SS, +8.7 ps TT, +6.1 ps FF | record-20 |
| register port clock | 200 MHz | met | record-20 |
| scan shift | 100 MHz, 16 chains | setup +487.3 ps at SS; 16 chains shift in simulation on the delivered netlist (`make checks`) | record-20 |
| cells | about 85,000 (estimate) | 71,644 synthesized, 87,372 placed with spares and ties | record-20 |
| lane counts | `NUM_LANES` 2 to 8 | bench passes at 2, 3, 5 and 8 lanes, 2 lanes laid out and signed off | `make bench-lanes`, record-21 |
| outline | 1.6:1 at 63% starting utilization, die 89,400 to 89,700 um2 | core 233.1 x 372.9 um (1.600:1), 68.0% final, die 237.384 x 377.19 um (89,539 um2) | record-20 |
| SLVT share | at most 35% of cells | 8.8% | record-20 |
| grid share of M6, M7 tracks | at most 20%, 25% | 18.6%, 23.9% | record-20 |
| static IR drop | at most 3% per rail | VDD 2.48%, VSS 2.78% | record-20 |
| layers | M1 to M7, no shape on M8, M9 or their vias | signals on M2 to M7, no shape above M7, DRC and LVS pass | record-20 |
| clock-pin slew at TT | at most 60 ps | 30.0 ps | record-20 |
| port register skew | within 37.0 ps of the mean | 16.4 ps | record-20 |
| clock insertion (aim of 1.1) | mean at `clk` registers at most 350 ps at SS | 311 ps SS, 242 ps TT, 206 ps FF | record-20 |
| hold buffers (aim of 1.1) | at most 6,000 | 2,601 | record-20 |
| timer agreement (aim of 1.1) | router and sign-off within 1 ps | setup 0.41 ps apart at SS, hold 0.03 ps at FF | record-20 |
| count pass | at least 1000 tokens per kcycle | 1000 | record-20 (bench) |
| transmit | at least 990 flits per kcycle | 1000 | record-20 (bench) |
| receive | at least 990 beats per kcycle | 1000 | record-20 (bench) |
| first-address latency | at most 280 cycles | 272 | record-20 (bench) |
| setup and hold floors (aim of 1.2) | setup func SS at least +3.9 ps, hold FF at least +3.3 ps (release 1.0) | +6.0 ps, +6.1 ps | record-20 |
| spare cells (aim of 1.2) | about 1% of the logic, each kind near every logic cell | 87 groups (109.1 um2 with ties), every logic cell within 43.6 um of each kind (bound 55 um) | record-20 |

## Derived levels

Every derived level is built by the same scripts from the function of the
8-lane block, with its ports, modes and layers and limits of its own.
`lazulite_edm_2lane` (`BLOCK_LANES=2`) and `lazulite_edm_1500mhz`
(`BLOCK_MHZ=1500`) have outlines of their own. `lazulite_edm_low_power`
(`BLOCK_POWER=low`) gates every macro clock pin, and `lazulite_edm_wide_sram`
(`BLOCK_SRAM=wide`) is that revision with row staging and the return buffer
in twelve 256x256 macros (34 macros). Both keep the 8-lane block's outline,
pins and bumps. The bench figures are the 8-lane block's at every level
except two lanes, where the count pass takes a token every four cycles (250
tokens per kcycle) and the first-address latency is 278 cycles.

| Target | Two lanes | 1.5 GHz | Low power | Wide SRAM |
|---|---|---|---|---|
| setup WNS, func SS, TT, FF | +6.5, +79.7, +106.1 ps | +3.0, +58.5, +81.6 ps | +7.4, +65.2, +95.0 ps (floor +3.9) | +23.7, +89.6, +123.8 ps (floor +3.9) |
| hold WNS, SS, TT, FF | +12.4, +8.9, +4.7 ps | +20.6, +11.0, +5.1 ps | +6.5, +5.6, +6.1 ps (floor +3.3) | +15.7, +9.7, +5.4 ps (floor +3.3) |
| shift setup at SS | +456.8 ps | +317.2 ps | +493.5 ps | +504.9 ps |
| insertion at SS, port skew, slew at TT | 286 ps, 22.7 ps, 26.1 ps | 303 ps, 17.2 ps (bound 33.3), 24.4 ps | 317 ps, 25.1 ps (bound 37.0), 31.8 ps | 332 ps, 25.9 ps (bound 37.0), 31.8 ps |
| static IR drop (at most 3% per rail) | VDD 2.83%, VSS 2.85% | VDD 2.68%, VSS 2.85% | VDD 1.60%, VSS 2.09% | VDD 1.09%, VSS 1.46% |
| grid share of M6, M7 (at most 20%, 25%) | 18.6%, 24.0% | 18.6%, 24.2% | 18.6%, 23.9% | 18.6%, 23.9% |
| SLVT share (at most 35%) | 9.0% | 12.3% | 9.1% | 5.6% |
| die | 230.202 x 365.85 um (84,219 um2, goal 84,100 to 84,400) | 238.734 x 379.35 um (90,564 um2, goal 90,400 to 90,700) | 237.384 x 377.19 um (89,539 um2, goal 89,400 to 89,700) | 237.384 x 377.19 um (89,539 um2, goal 89,400 to 89,700) |
| cells synthesized, placed | 55,478, 69,586 | 71,731, 87,094 | 71,676, 88,554 | 72,046, 87,691 |
| hold buffers (at most 6,000) | 2,851 | 2,563 | 3,354 | 2,497 |
| power at SS, workload | 307.7 mW | 402.7 mW | 206.9 mW (goal at most 250) | 172.7 mW (goal at most 190) |
| runs | record-21 | record-22 | record-24 (run repair-02) | record-23 |

The 8-lane block draws 362.8 mW (record-20).

## Status

Every level gave SIGNOFF PASS on its layout of revision 0x4C5A_0102:
record-20 (8 lanes), record-21 (two lanes), record-22 (1.5 GHz), record-23
(wide SRAM) and record-24 (low power), each with the route check and the own
measurements, the scan shift and reset simulations on the delivered netlist
included. The power-recovered revision closes its link inputs with the ECO's
hold-buffer trim, which runs through inverters and uses SLVT twins (run
repair-02). Every level had a release run: the 8-lane block and the
power-recovered revision from a clean clone (run release-2.0), and the
two-lane, speed-grade and wide-memory levels in a clone that CI had built
(run release-2.0b). Each gave SIGNOFF PASS with the release bars on the
layout of its record and wrote and read back its hand-off views. The
power-recovered revision's timer comparison missed its bound of 1 ps by
0.07 ps, which signoff/pending lists, and the other four passed. The
metal-only change of release 1.3 (eco/release-1.3/, tools/release-1.3/) is
no longer built and runs at commit 1d2ab4b. The release history is in the
release notes.

## Main weaknesses

- The link inputs of the gated levels close narrowly: the routed tree
  reaches their registers before the mean at SS and after it at FF, so the
  hold buffers that FF needs eat the setup window. The power-recovered
  revision meets its release aim of +3.9 ps at SS (+7.4 ps) only with the
  ECO's hold-buffer trim, which swaps about 90 cells in front of these
  inputs to SLVT (run repair-02).
- Power, drop and every path through an SRAM are estimates, because the
  macro views are typical only.
- The derivative is about a fifth smaller in logic and 6% in die, not the
  40% that the statement of work expects.
- The revision's RTL is compared with the 8-lane RTL, and the wide-memory
  derivative's with the revision's, outside the changed units as elaborated
  netlists, which is not a proof. The wide-memory derivative's saving rests partly on the kit's
  256x256 view (run wide-01, an estimate).
- The credit model leaves out the transmitter, so it frees a parity at its
  release, not at its last flit.

The full list is in the integration notes, section Known weaknesses.

## Building and testing

The project needs the ASAP7 platform and OpenROAD flow scripts, Verilator,
OpenROAD, KLayout, rumur (for `make model`) and the machine's sign-off command
`signoff`. Synthesis, layout, simulation and equivalence checking run on the
team's tools (tools/README.rst).

The test command is `make ci THREADS=8`, which `.ci/run` calls. It runs the
function checks of every level, lays out the 8-lane block, the two-lane and
the wide-memory derivatives through early sign-off with the route check
(setup and hold), and proves the routed 8-lane and wide-memory netlists
equal to their RTL (12 of 12 passed in 21 min 6 s on a clean clone of commit e7d2d04 with an empty HOME, run repair-02, whose 8-lane, two-lane and wide-memory DEFs were byte for byte those of records 20, 21 and 23). The layouts of the speed grade and the
power-recovered revision are left to `make signoff` and `make release`. The make targets are listed in the integration notes,
section Make targets.
