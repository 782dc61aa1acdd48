release-2.0b: release runs of the two-lane, speed-grade and wide-memory levels
==============================================================================

``make release-2lane``, ``make release-1500mhz`` and ``make
release-wide-sram``, each with ``THREADS=8``, ran one after another in the
clone in which CI had built every level from commit 7fa9f04, after a pull
of commit 24f815f, which changes two documents and no input of the flow.
The two-lane and wide-memory layouts were those that CI had built there,
and the speed grade's was built in the same clone with ``make synth final
eco layout BLOCK_MHZ=1500 THREADS=6`` in 6 minutes. The three routed DEFs
are byte for byte those of record-21 (14d2a760), record-22 (74e44ad2) and
record-23 (da645363).

Each target ran the route and GDS checks and the own measurements, signed
its level off with ``--release``, wrote and read back its hand-off views,
and ran its worst paths, scan timing and timer comparison. The wide-memory
derivative was also held to release 1.2's outline, pins and supply sources.
The targets took 52, 70 and 68 minutes. Each sign-off started once the one
before had ended, and the hand-off and path steps ran beside the next
sign-off.

Verdicts
--------

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lazulite_edm_2lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lazulite_edm_1500mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lazulite_edm_wide_sram: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every release target ended without an error. The route check, the GDS
layer check and ``checks: 8 passed, 0 failed`` passed at each level, every
read-back check of the hand-off views passed, the drop-in check of the
wide-memory derivative passed, the scan timing found a rising clock at
every register clock pin (20,698, 23,736 and 23,748) in each mode and
corner, and the path lists of both timers were compared without a fault::

  handoff gds: 210 cells, 24 of the layout's own, 24 renamed with 'lazulite_edm_2lane_'
  handoff gds: 214 cells, 21 of the layout's own, 21 renamed with 'lazulite_edm_1500mhz_'
  handoff gds: 206 cells, 25 of the layout's own, 25 renamed with 'lazulite_edm_wide_sram_'
  dropin: PASS pins: outline and 2681 pins (2758 shapes) of build/wide_sram/handoff/lazulite_edm_wide_sram.lef against tests/cases/release12_pins.tsv
  dropin: PASS sources: 2541 points of build/wide_sram/layout/lazulite_edm_wide_sram.bumps.toml against 2541 of signoff/lazulite_edm.bumps.toml
  pass lazulite_edm_2lane_ss: port slacks within 0.93 ps of the layout's on 2664 ports (largest at scan_out[11]), 13 ports under exceptions left out
  pass lazulite_edm_1500mhz_ss: port slacks within 0.66 ps of the layout's on 2664 ports (largest at axi_wdata[324]), 13 ports under exceptions left out
  pass lazulite_edm_wide_sram_ss: port slacks within 0.63 ps of the layout's on 2664 ports (largest at scan_out[11]), 13 ports under exceptions left out

Timer comparison
----------------

All three passed, each within 0.2 ps at both checks::

  level        check     openroad   router     diff  endpoint
  two lanes    setup SS     6.521    6.366   -0.155  u_link_rx.flit_data[460]
  two lanes    hold FF      4.735    4.917    0.182  u_link_rx.flit_data[352]
  1.5 GHz      setup SS     3.001    3.008    0.007  u_link_rx.flit_data[188]
  1.5 GHz      hold FF      5.139    5.080   -0.059  u_link_rx.flit_data[84]
  wide memory  setup SS    23.693   23.739    0.046  u_link_rx.flit_data[188]
  wide memory  hold FF      5.367    5.375    0.008  u_cfg_port.xaddr[1]

(Lines gathered from the three targets' outputs, with the register suffix
cut.)

Figures
-------

=============================== =========== =========== ===========
Figure                          two lanes   1.5 GHz     wide memory
=============================== =========== =========== ===========
setup func SS (ps)              +6.5        +3.0        +23.7
hold, worst corner (ps)         +4.7        +5.1        +5.4
power at SS, workload (mW)      307.7       402.7       172.7
static drop (%)                 2.85        2.85        1.46
placed cells                    69,586      87,094      87,691
cell and macro area (um2)       54,310      58,612      58,464
hold buffers                    2,851       2,563       2,497
release target                  pass        pass        pass
=============================== =========== =========== ===========

Every figure equals that of the level's record (21, 22 and 23), as the
layouts are the same. The pictures are release-2.0-2lane.png,
release-2.0-1500mhz.png and release-2.0-wide.png, each made by ``make
picture`` from the level's DEF of this run.

Not run: ``.ci/run`` in this clone, which had passed on 7fa9f04 before the
pull. The release runs were not made from an empty build folder, since the
layouts of CI's build were taken over, so the flow's own run time from an
empty folder was not measured here.
