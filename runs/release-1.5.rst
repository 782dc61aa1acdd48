release-1.5: release run of 1.5, the two-lane derivative
=======================================================

``make release-2lane THREADS=12`` ran in a clean clone of commit d61776a
with an empty build folder. It made the derivative's sources and synthesis
(``make 2lane-src 2lane-synth``), laid it out with the scripts of the 8-lane
block (``BLOCK_LANES=2``), ran the route and GDS checks and the own
measurements, signed it off with ``--release``, wrote and read back its
hand-off views, and ran its worst paths and scan timing. It took 58 minutes, printed no FAIL line and exited 0. The
routed DEF (md5 7b6ae760) is byte-identical to that of run record-15, the
whole sign-off with ``--record`` that wrote the derivative's rows of
runs/signoff.csv beforehand (SIGNOFF PASS, 28 checks), and to the fifth
layout of run 2lane-01. The picture is release-1.5.png.

Verdict
-------

::

  PASS  ir           2 of 2 items passed, 1054 s
  PASS  constrained  19 of 19 items passed, 1469 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lazulite_edm_2lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative passed with the release bars and nothing open, with the
patched bench at two lanes on its RTL and at gate level, its netlist proved
equal to its synthesis, DRC and LVS, the drop, and the goals (die area
84,219 um2 within 84,100 to 84,400, clock latency, and the bench figures of
its limits). The record check compared it with the rows of record-15. The
own measurements passed (``checks: 8 passed, 0 failed``).

Figures
-------

============================================ ================= =================
Figure                                       8 lanes           2 lanes
                                             (release-1.4,     (release-1.5)
                                             configuration of
                                             release 1.3)
============================================ ================= =================
setup WNS func SS / TT / FF (ps)             +14.2 / +84.1 /   +3.0 / +69.9 /
                                             +114.7            +104.2
hold WNS func SS / TT / FF (ps)              +7.8 / +8.1 /     +15.2 / +12.0 /
                                             +3.7              +6.2
setup WNS shift SS (ps)                      +272.4            +456.7
synthesized cells                            71,521            55,448
placed cells                                 87,577            69,690
standard-cell area                           14,986 um2        12,268 um2
macros, macro area                           46, 43,679 um2    40, 41,994 um2
die                                          237.384 x 377.19  230.202 x 365.85
                                             (89,539 um2)      (84,219 um2)
utilization, final                           68.0%             67.0%
hold buffers                                 3,980             3,293
mean clk insertion at port registers, SS     304.7 ps          297.1 ps
port register skew, SS / FF                  20.4 / 26.4 ps    25.1 / 19.3 ps
clock-pin slew, TT                           30.7 ps           30.0 ps
static drop VDD / VSS                        2.48% / 2.79%     2.84% / 2.86%
grid share M6 / M7                           18.6% / 23.9%     18.6% / 24.0%
SLVT share                                   4.5%              7.0%
spare groups, cells with ties                89, 979           78, 858
power at SS, workload                        362.1 mW          305.6 mW
count pass (tokens per kcycle)               1000              250
transmit, receive (beats per kcycle)         1000, 1000        1000, 1000
first-address latency (cycles)               272               278
============================================ ================= =================

The derivative's hold buffers protect the SI pins of 79 scan flops, D pins of
2,920 flops, 132 SRAM inputs and 162 input-port paths. Its scan chains hold
1,371 or 1,372 flops (0 to 14) and 87 (15), and the scan shift simulation
passed through all 16 on the final netlist. The router's timer agreed with
sign-off's on the same layout and parasitics within 0.27 ps for setup at SS
and 0.01 ps for hold at FF (``make timer-correlation BLOCK_LANES=2``, run on
the record-15 build with the same DEF, because ``release-2lane`` ran it only
from commit 94361d1 on).

Shift mode and paths
--------------------

``make scan-timing BLOCK_LANES=2`` found every register clocked in both
modes at SS and FF and, in the shift mode, a setup and a hold check on the SI
pin of all 20,653 scan flops (spares included) and every one of the 33 scan
ports timed.

======================================== ============= =============
Shift mode                               SS            FF
======================================== ============= =============
register clock pins with no rising clock 0 of 20,693   0 of 20,693
SI pins with setup and hold checks       20,653        20,653
worst SI setup                           +6,968.4 ps   +7,073.5 ps
worst SI hold                            +19.1 ps      +6.2 ps
least scan port hold                     +30.5 ps      +7.8 ps
                                         (scan_in 12)  (scan_in 12)
scan_en into the clock gates, setup/hold +6,598.6 /    +6,845.0 /
                                         +244.3 ps     +147.0 ps
======================================== ============= =============

``make paths BLOCK_LANES=2`` agreed with the sign-off report on all four
worst paths::

  into registers and macros  listed     3.0  sign-off     3.0  (setup/func/SS: 0.003009 ns (at least 0), link_rx_data[298] to u_link_rx.flit_data[298]$_DFF_P_/D)
  into outputs               listed    79.1  sign-off    79.1  (output_setup/func/SS: 0.079103 ns (at least 0), u_link_tx.link_tx_data[236]$_DFF_P_/QN to link_tx_data[236])
  into registers and macros  listed     6.2  sign-off     6.2  (hold/func/FF: 0.006159 ns (at least 0), u_link_tx.flit_data[264]$_DFF_P_/QN to u_link_tx.link_tx_data[264]$_DFF_P_/D)
  into outputs               listed    38.3  sign-off    38.3  (output_hold/func/FF: 0.038307 ns (at least 0), u_link_tx.link_tx_data[383]$_DFF_P_/QN to link_tx_data[383])

Hand-off
--------

The views are named after the derivative (GDS top cell, LEF macro, Liberty
cell and library, netlist module and constraint files), and every read-back
passed::

  pass abstract: size 230.202 x 365.85 um
  pass netlist: 69730 cells, 40 of them macros, 2679 ports
  pass lazulite_edm_2lane_ss: clock to output 556.38 ps, input setup slack 430.71 ps, input hold slack -260.64 ps
  pass lazulite_edm_2lane_shift_ss: every port with an arc in the model is timed in the layout (0 listed)
  pass lazulite_edm_2lane_shift_ff: port slacks within 0.93 ps of the layout's on 2666 ports (largest at scan_out[0]), 11 ports under exceptions left out

The hand-off GDS renamed the layout's 24 own cells (the router's vias) with
the prefix ``lazulite_edm_2lane_``. Read together with the hand-off GDS of
release 1.4, it shares 163 cell names with it, and no shared name differs in
bounding box or shape count (a KLayout comparison run beside the release).

Not checked
-----------

The 8-lane configurations were not run again. Release 1.4 covers them: the
flow scripts changed after commit 8da5a30 (the spine against the bump lattice
and the route check's slack figure), so the 8-lane layout and its metal-only
change were rebuilt from commit f3c6b5d in a clean clone, and both routed
DEFs were byte-identical to release 1.4's (md5 b918f15c and 910c2ad4). The
constraints, RTL, patches and sign-off configurations of the 8-lane block are
unchanged since 8da5a30. The derivative's netlist is not proved equal to its
RTL in CI, only by the sign-off's equivalence check here.
