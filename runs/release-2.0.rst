release-2.0: release runs of the 8-lane block and the power-recovered revision
==============================================================================

``make release-8lane THREADS=8`` and ``make release-low-power THREADS=8``
ran in a clean clone of commit 545e755 with an empty build folder. The two
layouts were first built side by side (``make synth final eco layout``,
25 minutes). The two release targets then took 69 and 70 minutes, the
second started once the first one's sign-off had ended. Each rebuilt its level's sources and layout,
ran the route and GDS checks and the own measurements, signed the level off
with ``--release``, wrote and read back its hand-off views, and ran its
worst paths, scan timing and timer comparison. The power-recovered
revision was also held to release 1.2's outline, pins and supply sources.
The routed DEFs are byte for byte those of record-20 (916a4401) and
record-24 (36e580b6). The picture stays release-2.0.png (record-20).

Verdicts
--------

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lazulite_edm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lazulite_edm_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both levels gave SIGNOFF PASS with the release bars, and the route check,
the GDS layer check and ``checks: 8 passed, 0 failed`` passed on both.
Every read-back check of the hand-off views passed, the drop-in check of
the power-recovered revision passed, the scan timing found a rising clock
at every register clock pin (23,733 and 23,738) in each mode and corner,
and the path lists of both timers were compared without a fault::

  dropin: PASS pins: outline and 2681 pins (2758 shapes) of build/low_power/handoff/lazulite_edm_low_power.lef against tests/cases/release12_pins.tsv
  dropin: PASS sources: 2541 points of build/low_power/layout/lazulite_edm_low_power.bumps.toml against 2541 of signoff/lazulite_edm.bumps.toml
  pass lazulite_edm_ss: port slacks within 0.65 ps of the layout's on 2664 ports (largest at scan_out[11]), 13 ports under exceptions left out
  pass lazulite_edm_low_power_ss: port slacks within 0.79 ps of the layout's on 2664 ports (largest at axi_araddr[32]), 13 ports under exceptions left out

Timer comparison
----------------

The 8-lane block's timer comparison passed (setup 0.41 ps apart at SS,
hold 0.03 ps at FF). The power-recovered revision's failed, so its release
target ended with an error::

  check          openroad     router     diff  endpoint
  setup SS          7.445      6.377   -1.068  u_link_rx.flit_data[401]$_DFF_P_/D
  FAIL timer correlation: setup at SS differs by -1.068 ps, more than 1.0 ps
  hold FF           6.120      6.054   -0.066  u_link_tx.link_tx_data[441]$_DFF_P_/D

The stage-by-stage listing shows the cause. The link inputs' budget counts
from the register whose clock arrival is nearest the mean, and each timer
picks that register for itself. Sign-off took
``u_slot_scan.lane_prefix[79]``, whose late arrival is 340.57 ps, and the
router's timer took ``u_lane[1].u_index_lane.w_data[38]`` behind a clock
gate, at 341.68 ps. The data path and the capturing clock agree within
0.05 ps. The router's timer is the more pessimistic, as it was for the
speed grade's miss of release-1.7, so nothing that the router closes is
missed by sign-off. The miss is listed in signoff/pending, and the bound
of 1 ps was left as it is.

A later session in sign-off's timer, on the same layout and sign-off's SS
parasitics, read both registers. Their mean arrivals (midway between early
and late, which decides the choice) lie 0.09 ps apart, 317.27 and 317.19
ps, against a mean of 317.27 ps over 23,605 registers, so the choice is
close to a tie. Their late arrivals, from which the budget counts, lie
1.0 ps apart (340.57 and 341.57 ps), because
``u_lane[1].u_index_lane.w_data[38]`` is clocked through a clock gate and
its early-to-late spread is 48.8 ps against 46.6 ps. A timer difference
of a tenth of a picosecond in the mean thus moves the link budget by 1 ps::

  (clk ^) r 293.972:340.573    u_slot_scan.lane_prefix[79]
  (clk ^) r 292.800:341.573    u_lane[1].u_index_lane.w_data[38]

============================ ============== ====================
Figure                       8 lanes        power-recovered
============================ ============== ====================
setup func SS (ps)           +6.0           +7.4
hold, worst corner (ps)      +6.1           +5.6
power at SS, workload        362.8 mW       206.9 mW
timer comparison, setup SS   0.41 ps        1.07 ps (bound 1 ps)
release target               pass           fail (timer)
============================ ============== ====================

Not run: the release runs of the two-lane derivative, the speed grade and
the wide-memory derivative. Their layouts were rebuilt byte for byte by CI
(two-lane, wide-memory) and in the working build (speed grade, 74e44ad2)
from the scripts of this release, and their sign-off records 21 to 23 stand.
Their release runs were made afterwards as run release-2.0b.
