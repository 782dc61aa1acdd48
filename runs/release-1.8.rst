release-1.8: release run of 1.8, the power-recovered revision signed off
=========================================================================

``make release-low-power THREADS=8`` ran in a clean clone of commit 13fba8b
with an empty build folder. It made the revision's sources (the release-1.3
copy with ``eco/low_power.patch``) and synthesis, laid it out in the 8-lane
block's outline with its 54 macro clock gates beside the macros, ran the
route and GDS checks and the own measurements, signed it off with
``--release``, wrote and read back its hand-off views, held them to release
1.2's outline, pins and supply sources, and ran its worst paths, scan timing
and timer comparison. It took 85 minutes. The routed DEF (md5 816677ef) is
byte-identical to that of record-18, the whole sign-off with ``--record``
that wrote the revision's rows of runs/signoff.csv beforehand (run
lowpower-01). The picture is release-1.8.png, by unit.

Verdict
-------

::

  PASS  power        4 of 4 items passed, 1089 s
  PASS  ir           2 of 2 items passed, 1481 s
        note: static, with ideal supplies: VDD at the 1309 points of power.sources; VSS at the 1232 points of power.sources
  PASS  mutants      2 of 2 items passed, 1993 s
  PASS  clocks       16 of 16 items passed, 2064 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lazulite_edm_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The revision is signed off: SIGNOFF PASS with the release bars, the power
goal of at most 250 mW among its goals, and the scripts of ``make signoff``
passed (route check, GDS layers, ``checks: 8 passed, 0 failed``).

::

  dropin: PASS pins: outline and 2681 pins (2758 shapes) of build/low_power/handoff/lazulite_edm_low_power.lef against tests/cases/release12_pins.tsv
  dropin: PASS sources: 2541 points of build/low_power/layout/lazulite_edm_low_power.bumps.toml against 2541 of signoff/lazulite_edm.bumps.toml
  pass netlist: 87834 cells, 46 of them macros, 2679 ports
  pass lazulite_edm_low_power_shift_ss: port slacks within 0.77 ps of the layout's on 2666 ports (largest at axi_araddr[20]), 11 ports under exceptions left out
  paths compare: pass
  scan timing func FF: pass
  check          openroad     router     diff  endpoint
  setup SS          7.593      6.743   -0.850  u_link_rx.flit_data[253]$_DFF_P_/D
  hold FF           5.337      6.096    0.759  u_lane[2].u_index_lane.u_table.u_macro/wdata_in[15]
  timer correlation: pass

All 56 read-back checks of the hand-off views passed. The scan timing found a
rising clock at all 23,732 register clock pins in each mode and corner, and
the timer comparison held both timers within 1 ps.

Figures against release 1.2
---------------------------

============================================ ================= =================
Figure                                       release-1.2       release-1.8
============================================ ================= =================
power at SS, workload (estimate)             362.1 mW          206.0 mW
macro clock pins                             196.3 mW          41.0 mW
macro other pins, leakage                    7.0 mW            7.0 mW
macro fixed figure of the limits             109.0 mW          109.0 mW
standard cells (clock tree)                  49.8 (12.1) mW    49.0 (11.6) mW
leakage, all                                 7.5 mW            7.9 mW
setup WNS func SS / TT / FF (ps)             +14.2 / +84.1 /   +7.6 / +76.5 /
                                             +114.7            +117.9
hold WNS func SS / TT / FF (ps)              +7.7 / +8.1 /     +17.0 / +10.7 /
                                             +3.7              +5.3
shift setup SS (ps)                          +484              +552.2
global route WNS, overflow                   +4.4 ps, 68       +7.7 ps, 316
router violations                            0                 0
static drop VDD / VSS                        2.48% / 2.79%     1.57% / 2.10%
mean clk insertion at port registers (SS)    307 ps            307 ps
port skew, clock-pin slew at TT              26.4 ps, 30.7 ps  20.4 ps, 30.5 ps
grid share M6 / M7 (measured)                18.6% / 23.9%     18.6% / 23.9%
SLVT share                                   4.5%              9.2%
hold buffers                                 3,980             3,352
spare groups, farthest logic cell            89, 43.6 um       91, 40.6 um
cells synthesized, placed                    71,608, 87,577    71,541, 87,788
die                                          89,539 um2        89,539 um2
============================================ ================= =================

The macro split is that of ``make power-split`` on each run's report (runs
power-01 and lowpower-01). By group the gated clock pins draw 13.87 mW in
row staging (duty 23.8%), 24.65 mW in the return buffer (84.8%), 1.05 mW in
the scoreboard, 1.31 mW in the lane tables and 0.05 mW each in the index
buffer and the offset tables. The floors of the 8-lane block hold (setup at
least +3.9 ps, hold at FF at least +3.3 ps, insertion at most 350 ps), as
sign-off's goals show.

The worst VDD pin is a return-buffer macro in the south-west and the worst
VSS node a row end at the west edge beside the return buffer, where release
1.2's were the lane tables of the spine.

Not done
--------

The revision's RTL is shown identical to revision 0x4C5A_0101 outside the
SRAM wrappers by comparing elaborated netlists, not proved (README, known
weaknesses). The read-data assertions, the wrapper proofs and that
comparison ran in CI and by hand on the release's commit, not in the release
target. Sign-off's equivalence check passed with 3 of 77,645 compare points
(``u_writeback.product_low``) resting on 20,000 random cycles. The
equivalence checker proved the same routed netlist (after the timing ECO)
equal to the revision's RTL outright, by hand with ``make equiv
BLOCK_POWER=low`` (EQUIVALENT in 23 s, scan_en held at 0, the 46 macros as
boxes), and CI now runs that proof.

CI
--

``.ci/run`` on a clean clone of commit f8c8d7a with an empty HOME passed 12
of 12 in 21 min 4 s, with the revision's function checks, flow, early
sign-off, drop-in check, assertions, proofs and netlist equivalence in it and
the checks after the flows side by side. Run one after the other, those
checks had taken the run of commit c30c805 to 29 min 57 s.
