release-1.6: release run of 1.6, the 1.5 GHz speed grade
========================================================

``make release-1500mhz THREADS=8`` ran in a clean clone of commit a8de487
with an empty build folder. It made the grade's sources and synthesis, laid
it out with the scripts of the 8-lane block (``BLOCK_MHZ=1500``), ran the
route and GDS checks and the own measurements, signed it off with
``--release``, wrote and read back its hand-off views, and ran its worst
paths, scan timing and timer comparison. The routed DEF (md5 7f0968d4) is
byte-identical to that of record-16, the whole sign-off with ``--record``
that wrote the grade's rows of runs/signoff.csv beforehand, and to the last
layout of run grade-01. The picture is release-1.6.png, by unit, with the
macro groups labelled.

Verdict
-------

::

  PASS  slack        36 of 36 items passed, 354 s
  FAIL  ir           1 of 2 items passed, 1492 s
        fail drop/VSS: 3.1581 % (at most 3), 19.9 mV at u_lane[5].u_index_lane.u_table.u_macro (78.15, 191.664) [open: ...]
  PASS  clocks       16 of 16 items passed, 1903 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL lazulite_edm_1500mhz (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but the VSS drop, which is the row of signoff/pending.
With the release bars nothing may be open, so the listed miss gives SIGNOFF
FAIL rather than SIGNOFF OPEN. The grade is therefore not signed off. The
bench ran on its RTL and at gate level, its netlist was proved equal to its
synthesis, DRC and LVS passed, the die goal (90,564 um2 within 90,400 to
90,700) and the bench goals passed, and the record check compared it with
the rows of record-16. The own measurements passed (``checks: 8 passed, 0
failed``).

Figures
-------

============================================ ================= =================
Figure                                       1.35 GHz          1.5 GHz
                                             (release-1.2)     (release-1.6)
============================================ ================= =================
clk period, setup uncertainty                740.7, 22.3 ps    666.7, 20.0 ps
setup WNS func SS / TT / FF (ps)             +14.2 / +84.1 /   +3.9 / +56.3 /
                                             +114.7            +78.1
hold WNS func SS / TT / FF (ps)              +7.7 / +8.1 /     +14.6 / +11.1 /
                                             +3.7              +6.0
shift setup SS (ps)                          +484              +441.5
Fmax at SS                                   1.376 GHz         1.509 GHz
mean clk insertion at port registers, SS     307 ps            304 ps
port skew, bound (5% of the period)          26.4, 37.0 ps     15.7, 33.3 ps
clock-pin slew at TT                         30.7 ps           30.6 ps
hold buffers                                 3,980             2,803
SLVT share                                   4.5%              10.6%
static drop VDD / VSS                        2.48% / 2.79%     2.68% / 3.16%
grid share M6 / M7                           18.6% / 23.9%     18.6% / 24.0%
die                                          89,539 um2        90,564 um2
synthesized / placed cells                   71,608 / 87,577   71,715 / 86,968
cell area                                    14,986 um2        14,903 um2
power at SS, workload                        362.1 mW          402.6 mW
spare groups, farthest spare                 89, 43.6 um       89, 40.6 um
============================================ ================= =================

The 1.5 GHz column is the sign-off report of this run, with the hold
buffers, SLVT share, grid share and spares from ``make checks`` on the same
DEF. Setup at SS is set by the link inputs (``link_rx_data[128]`` into
``u_link_rx.flit_data[128]``), so Fmax at SS is 1 / (666.7 - 3.9 ps). The
hold buffers are 50 on scan inputs, 2,038 at flop D pins, 470 at SRAM inputs
and 245 behind input ports.

What else ran
-------------

The run took 78.5 minutes and exited 2, because the sign-off's verdict was
FAIL. Every other step passed and printed no FAIL line:

* the route check (+3.3 ps setup after routing, no router violation), the
  GDS layer check and the own measurements (``checks: 8 passed, 0
  failed``);
* the hand-off views, written under the grade's name and read back (GDS,
  LEF, netlist with 87,014 cells and 2,679 ports, Liberty func SS, TT and FF
  and shift SS and FF, SPEF, SDC of both modes at every corner, grid-share
  report): model port slacks within 0.70 ps of the layout's on 2,666 ports,
  constraint files timing the layout within 0.001 ps;
* ``make paths``: the worst setup path into registers and macros at SS
  (+3.9 ps) and into outputs (+61.1 ps), and hold at FF (+6.0 and +35.8
  ps), equal to the sign-off report's;
* ``make scan-timing``: every register clock pin has a rising clock in both
  modes at SS and FF, and in shift mode all 23,684 scan flops have SI setup
  and hold checks (worst SI hold +19.3 ps at SS, +6.2 ps at FF) and every
  scan port is timed;
* ``make timer-correlation``: setup at SS 3.857 against 3.436 ps (0.42 ps
  apart), hold at FF 6.034 against 6.110 ps (0.08 ps apart).

The released configurations were shown unchanged by rebuilding them in clean
clones: the 8-lane block and its metal-only change at commit a8de487 gave
the routed DEFs of releases 1.2 and 1.3 (md5 b918f15c and 910c2ad4), and the
8-lane netlist proved equal to the RTL frozen at d1f9f61 (``make
equiv-frozen``). The derivative at commit 4998905 gave the DEF of release
1.5 (md5 7b6ae760). No flow script, constraint or configuration of those
three changed after these commits.
