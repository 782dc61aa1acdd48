release-1.9: release run of 1.9, the wide-memory derivative signed off
======================================================================

``make release-wide-sram THREADS=8`` ran in a clean clone of commit c4eae74
with an empty build folder. It made the derivative's sources (the revision's
copy with rtl/wide_sram/ in its file list) and synthesis, laid it out in the
8-lane block's outline with row staging and the return buffer in twelve
256x256 macros, ran the route and GDS checks and the own measurements,
signed it off with ``--release``, wrote and read back its hand-off views,
held them to release 1.2's outline, pins and supply sources, and ran its
worst paths, scan timing and timer comparison. It took 86 minutes. The
routed DEF (md5 3f45f0d7) is byte-identical to that of record-19, the whole
sign-off with ``--record`` that wrote the level's rows of runs/signoff.csv
beforehand (run wide-01). The picture is release-1.9.png, by unit.

A first attempt of the same target stopped in the timing ECO when the disk
filled and a SPEF was cut short. Nothing of the design was at fault, and the
run above started again from an empty build folder.

Verdict
-------

::

  PASS  power        4 of 4 items passed, 1185 s
  PASS  ir           2 of 2 items passed, 1551 s
        note: static, with ideal supplies: VDD at the 1309 points of power.sources; VSS at the 1232 points of power.sources
  PASS  mutants      2 of 2 items passed, 1998 s
  PASS  clocks       16 of 16 items passed, 2016 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lazulite_edm_wide_sram: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative is signed off: SIGNOFF PASS with the release bars, the power
goal of at most 190 mW among its goals, and the scripts of ``make signoff``
passed (route check, GDS layers, ``checks: 8 passed, 0 failed``).

::

  dropin: PASS pins: outline and 2681 pins (2758 shapes) of build/wide_sram/handoff/lazulite_edm_wide_sram.lef against tests/cases/release12_pins.tsv
  dropin: PASS sources: 2541 points of build/wide_sram/layout/lazulite_edm_wide_sram.bumps.toml against 2541 of signoff/lazulite_edm.bumps.toml
  pass netlist: 88585 cells, 34 of them macros, 2679 ports
  pass lazulite_edm_wide_sram_ss: port slacks within 0.67 ps of the layout's on 2666 ports (largest at axi_wdata[484]), 11 ports under exceptions left out
  paths compare: pass
  register clock pins: 23737, with no rising clock: 0
  check          openroad     router     diff  endpoint
  setup SS          5.163      4.814   -0.349  u_link_rx.flit_data[145]$_DFF_P_/D
  hold FF           5.367      5.781    0.414  u_lane[3].u_index_lane.u_table.u_macro/wdata_in[32]
  timer correlation: pass

Every read-back check of the hand-off views passed (62 lines). The scan
timing found a rising clock at all 23,737 register clock pins in each mode
and corner, and the timer comparison held both timers within 1 ps.

Figures against release 1.8
---------------------------

============================================ ================= =================
Figure                                       release-1.8       release-1.9
============================================ ================= =================
power at SS, workload (estimate)             206.0 mW          172.8 mW
macro clock pins                             41.0 mW           21.7 mW
row staging, return buffer clock pins        13.87, 24.65 mW   6.93, 12.33 mW
macro other pins, leakage                    1.1, 5.9 mW       2.3, 4.4 mW
macro fixed figure of the limits             109.0 mW          97.0 mW
standard cells (clock tree)                  49.0 (11.6) mW    47.4 (11.7) mW
macros, gated macro clock pins               46, 54            34, 42
setup WNS func SS / TT / FF (ps)             +7.6 / +76.5 /    +5.2 / +80.0 /
                                             +117.9            +120.4
hold WNS func SS / TT / FF (ps)              +17.0 / +10.7 /   +19.2 / +12.6 /
                                             +5.3              +5.4
shift setup SS (ps)                          +552.2            +519.6
staging read, setup slack at SS              \                 236.7 ps
global route WNS, overflow                   +7.7 ps, 316      +0.6 ps, 425
overflow in staging, return channels         22, 24 tracks     13, 46 tracks
router violations                            0                 0
static drop VDD / VSS                        1.57% / 2.10%     1.09% / 1.48%
mean clk insertion at port registers (SS)    307 ps            313 ps
port skew, clock-pin slew at TT              20.4 ps, 30.5 ps  18.4 ps, 30.2 ps
gated macro clock arrivals at SS             223 to 321 ps     256 to 320 ps
grid share M6 / M7 (measured)                18.6% / 23.9%     18.6% / 23.9%
SLVT share                                   9.2%              3.6%
hold buffers                                 3,352             3,241
spare groups, farthest logic cell            91, 40.6 um       108, 39.8 um
cells synthesized, placed                    71,541, 87,788    71,785, 88,551
die                                          89,539 um2        89,539 um2
============================================ ================= =================

The macro split is that of ``make power-split`` on each run's report (runs
lowpower-01 and wide-01). The gated clock pins of row staging and the
return buffer draw half of release 1.8's, because each bank now clocks two
macros per access instead of four. The kit's 256x256 view charges the
256x128's clock energy and leakage for twice the bits, so that half and the
1.55 mW of leakage rest on the views; charged per bit the block would read
about 193.7 mW (an estimate). The floors of the 8-lane block hold (setup at
least +3.9 ps, hold at FF at least +3.3 ps, insertion at most 350 ps), as
sign-off's goals show.

The worst VDD pin is a return-buffer macro in the south-west (6.9 mV) and
the worst VSS node a clock buffer at the west edge (9.4 mV), both regions of
release 1.8's worst, now 0.5 and 0.6 points lower.

Not done
--------

The level's RTL is shown identical to the revision's outside row staging,
the return buffer and the SRAM wrappers by comparing elaborated netlists,
not proved, and the bank proof (two 256x256 wrappers against four 256x128
wrappers) runs in a harness at induction depth 2. The read-data assertions,
the wrapper and bank proofs and that comparison ran in CI on commit b4c8a7c,
not in the release target. The equivalence checker proved the routed netlist
(after the timing ECO) equal to the level's RTL by hand with ``make equiv
BLOCK_SRAM=wide`` (EQUIVALENT in 17 s, scan_en held at 0, the 34 macros as
boxes), and CI runs that proof. Sign-off's equivalence and RTL checks
passed, in this run with no compare point left to random cycles (on layout 4
of run wide-01, 2 of 77,482 points of ``u_writeback.product_low`` rested on
20,000 random cycles).

CI
--

``.ci/run`` on a clean clone of commit b4c8a7c with an empty HOME passed 12
of 12 in 22 min 3 s, with the derivative's function checks, flow, early
sign-off, drop-in check, assertions, proofs and netlist equivalence in it.
It lays out the derivative instead of the power-recovered revision, whose
layout is left to ``make release-low-power``.
