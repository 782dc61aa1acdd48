release-1.7: release run of 1.7, the speed grade signed off
===========================================================

``make release-1500mhz THREADS=8`` ran in a clean clone of commit e462a6b
with an empty build folder. It made the grade's sources and synthesis, laid
it out with the VSS strap on M7 beside the spine (run drop-01), ran the
route and GDS checks and the own measurements, signed it off with
``--release``, wrote and read back its hand-off views, and ran its worst
paths, scan timing and timer comparison. The routed DEF (md5 ff27c9fb) is
byte-identical to that of record-17, the whole sign-off with ``--record``
that wrote the grade's rows of runs/signoff.csv beforehand. The picture is
release-1.7.png, by unit, with the macro groups labelled.

Verdict
-------

::

  PASS  slack        36 of 36 items passed, 330 s
  PASS  ir           2 of 2 items passed, 1157 s
        note: static, with ideal supplies: VDD at the 1155 points of power.sources; VSS at the 1296 points of power.sources
  PASS  clocks       16 of 16 items passed, 2065 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lazulite_edm_1500mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grade is signed off: SIGNOFF PASS with the release bars, and the scripts
of ``make signoff`` passed (route check, GDS layers, ``checks: 8 passed, 0
failed``). The record check compared the run with the rows of record-17.

Figures
-------

============================================ ================= =================
Figure                                       release-1.6       release-1.7
============================================ ================= =================
setup WNS func SS / TT / FF (ps)             +3.9 / +56.3 /    +4.2 / +61.8 /
                                             +78.1             +85.1
hold WNS func SS / TT / FF (ps)              +14.6 / +11.1 /   +10.5 / +10.0 /
                                             +6.0              +3.8
shift setup SS (ps)                          +441.5            +423.6
Fmax at SS                                   1.509 GHz         1.509 GHz
mean clk insertion at port registers, SS     304 ps            311 ps
port skew, bound (5% of the period)          15.7, 33.3 ps     21.5, 33.3 ps
clock-pin slew at TT                         30.6 ps           25.3 ps
hold buffers                                 2,803             3,284
SLVT share                                   10.6%             12.8%
static drop VDD / VSS                        2.68% / 3.16%     2.68% / 2.89%
grid share M6 / M7                           18.6% / 24.0%     18.6% / 24.2%
die                                          90,564 um2        90,564 um2
synthesized / placed cells                   71,715 / 86,968   71,715 / 87,574
cell area                                    14,903 um2        14,979 um2
power at SS, workload                        402.6 mW          403.3 mW
spare groups, farthest spare                 89, 40.6 um       88, 41.5 um
============================================ ================= =================

The release-1.7 column is the sign-off report of this run, with the hold
buffers, SLVT share, grid share, placed cells and spares from ``make
checks`` on the same DEF. Setup at SS is set by the link inputs
(``link_rx_data[373]`` into ``u_link_rx.flit_data[373]``), so Fmax at SS is
1 / (666.7 - 4.2 ps). Hold at FF is set by ``axi_rdata[151]`` into
``u_row_fetch.beat_data[151]``. The VSS drop's worst pin is a row end in the
south-east corner; lane 5's table reads 2.77%. The hold buffers are 69 on
scan inputs, 1,951 at flop D pins, 657 at SRAM inputs and 607 behind input
ports.

What else ran
-------------

The run took 79.5 minutes and exited 2, because the timer comparison
failed, as listed below. Every other step passed:

* the route check (+4.35 ps setup after routing, no router violation), the
  GDS layer check and the own measurements;
* the hand-off views, written under the grade's name and read back (GDS with
  21 of its own cells prefixed, LEF, netlist with 87,620 cells and 2,679
  ports, Liberty func SS, TT and FF and shift SS and FF, SPEF, SDC of both
  modes at every corner, grid-share report): model port slacks within
  0.69 ps of the layout's on 2,666 ports, constraint files timing the layout
  within 0.001 ps. The bumps did not move, so the integration notes' bump
  rule stands;
* ``make paths``: setup at SS +4.2 ps into registers and macros and
  +63.6 ps into outputs, hold at FF +3.8 and +34.5 ps, equal to the sign-off
  report's;
* ``make scan-timing``: every register clock pin has a rising clock in both
  modes at SS and FF, and in shift mode all 23,683 scan flops have SI setup
  and hold checks (worst SI hold +19.4 ps at SS, +6.2 ps at FF) and every
  scan port is timed.

``make timer-correlation`` failed::

  setup SS          4.204      2.824   -1.380  u_link_rx.flit_data[373]$_DFF_P_/D
  FAIL timer correlation: setup at SS differs by -1.380 ps, more than 1.0 ps
  hold FF           3.821      3.400   -0.421  u_row_fetch.beat_data[151]$_DFF_P_/D

The input's budget is set from a reference register's clock pin, and the
router's timer launches the path 1.53 ps later than sign-off's timer, whose
stage delays it matches within about 0.1 ps on the rest of the path. It was seen
before on reference-pin inputs (up to 0.9 ps, run shift-01). The router's
timer is the more pessimistic, so the flow's closure erred to the safe
side, but the comparison's 1 ps bound is missed; the row stands in
signoff/pending.

The released configurations were shown unchanged by rebuilding them in a
clean clone of commit b13ea32, which holds every flow change of this
release: the 8-lane block and its metal-only change gave the routed DEFs of
releases 1.2 and 1.3 (md5 b918f15c and 910c2ad4), the derivative gave that
of release 1.5 (md5 7b6ae760), and the 8-lane netlist proved equal to the
RTL frozen at d1f9f61 (``make equiv-frozen``, EQUIVALENT).
