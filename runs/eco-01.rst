eco-01: release 1.3 on spare cells
==================================

Revision 0x4C5A_0101 was made as a metal-only change on the routed layout of
release 1.2 after its timing ECO, with ``make eco-layout``, and judged with::

  signoff run signoff/lazulite_edm_eco1.toml --only frozen,equiv,routing,antenna,slack,electrical,goals -j 4 --out build/signoff-eco
  signoff run signoff/lazulite_edm_eco1.toml --only gatesim -j 4 --out build/signoff-eco-gatesim

The layout keeps every cell, place and held layer of the start and is proved
equal to the patched synthesis. It passes the frozen, equiv, routing,
electrical and slack checks and the goals that they measure, with setup at SS
+14.2 ps and hold at FF +3.7 ps as in the start layout. The patched bench, the
excess-credit run included, passes at gate level on the final netlist.

Patch
-----

The patched synthesis differs from the frozen netlist at three registers
(``u_link_tx.credits[0]``, ``u_regs.decoded_value[0]`` and
``u_regs.decoded_value[6]``) and adds two (``u_link_tx.err_credit`` and
``u_regs.error_flags[6]``). Above the cut points the patch has 17 logic
functions on 24 nets of the layout. Mapped onto the spare types it needs 13
NOR2, 11 NAND2 and 8 inverters. Each group of spares holds one NOR2 and one
NAND2, so an AOI22 with one input of each pair tied high stands in for a
NOR2, an OAI22 with one input of each pair tied low for a NAND2, and an XOR2
with one input tied high for an inverter. The patch then spreads over fewer
groups.

=============== ====== ================================ =========
Spare type      Taken  Used as                          Left free
=============== ====== ================================ =========
``NOR2x1``      8      NOR2                             81
``AOI22x1``     5      NOR2                             84
``NAND2x1``     7      NAND2                            82
``OAI22x1``     4      NAND2                            85
``INVx1``       5      inverter                         173
``XOR2x1``      3      inverter                         86
``BUFx2``       9      repeater                         80
``SDFHx1``      2      the two new registers            80
=============== ====== ================================ =========

The two spare flops keep their own names (``spare_66_flop`` for
``u_link_tx.err_credit`` and ``spare_68_flop`` for ``u_regs.error_flags[6]``),
and the equivalence check pairs them with the registers of the patched
synthesis. A spare whose tie or output net is wired on M6 or M7 is not
taken, because that net is routed again. This left out seven spare flops
whose scan links use M6.

Placement on the spares
-----------------------

The macros block M1 to M4 and M6 is held, so a new wire can cross a macro
only vertically on M5. The column of scoreboard SRAMs and lane tables
(x = 66 to 84 um, y = 105 to 375 um) therefore separates the register read
path (x = 50 to 64 um) from the error flags (x = 85 um), and the row staging
columns enclose the credit counter (x = 176 to 190 um). Wire length is
estimated on a 2 um grid of the die in which a macro allows vertical steps
only. The first trial, with plain distances, put gates on both sides of the
column and missed setup at SS by 672 ps.

The gates are placed in groups, one per set of registers that they feed.
A new register joins the group of its own data cone. Within a group the
gate with the most connections to fixed pins takes a spare first, and each
later one takes the spare with the least weighted wire to what is already
placed. A net whose estimated arrival at SS is later than 600 ps weighs one
more for every 25 ps, so the late nets are kept short. Four more passes
place every gate again against all its neighbours.

A cut point can tap any net of the layout with the same function, found by
the same random simulation as the cut points themselves. Each group taps the
net with the least sum of its driver's arrival at SS and 1 ps per um of wire,
and a net whose slack is under 60 ps is tapped only when no other is left.
The reset term of the new flag can come from ten nets of the reset tree, and
the one chosen is driven by a BUFx4f.

Repeaters
^^^^^^^^^

A load farther from its driver than the driver's reach hangs on a chain of
BUFx2 spares along the estimated route. The reach is the wire that keeps
the transition at the far load under 140 ps at SS, with about 1.5 fF of pins
and 0.18 fF/um on M4 and M5 (the layers that the patch uses for its long
runs).

======================================== ============= =========
Figure                                   x1 gate       BUFx2
======================================== ============= =========
output transition at SS (ps per fF)      11.5          5.8
load for 140 ps (fF)                     12.2          24.1
wire for that load less pins (um)        59            126
reach (um)                               60            120
======================================== ============= =========

A spare flop's output and a tap on a layout net take the x1 reach. The
assignment fails when a load lies more than 20 um beyond its driver's reach.
Nine repeaters were placed on five nets.

============================= ========== ===========================
Net                           Repeaters  Wire per stage (um)
============================= ========== ===========================
``err_credit`` to the flag    2          40, 113, 96
flag to the read path         2          60, 100, 98
write data bit 6 to the flag  2          52, 105, 50
reset term to the flag        2          72, 87, 88
read path input               1          32, 87
============================= ========== ===========================

The link_tx gates lie in spare groups 64, 66, 73 and 76, within 35 um of the
credit counter, with ``spare_66_flop`` at (186, 274) um. The flag's gates and
``spare_68_flop`` lie in groups 61 and 68 at (85, 257 to 279) um, next to
flags 0 to 5, and the read path gates in groups 45, 54 and 62 at x = 55 to
64 um.

Route
-----

122 pins moved. 41 nets are new and 49 nets of the layout were routed again
(the taps that gained a load, the tie nets that lost one and the two spare
flops' scan links), 90 in all. Every other net was held as fixed wiring, and
the macros with a 1 um halo were blocked on M1 to M4 during global routing.
The detailed route ended with no violation, with 2,264 um of new wire (523 um
on M4 and 1,678 um on M5) and 1,667 vias. The changed nets lie on M1 to M5
before and after.

.. image:: eco-01.png

The picture (``make eco-picture``) marks the new nets in red, the nets
routed again in orange and the spares taken in blue.

Timing
------

Before is the sign-off's slack check on the start layout, after is the
check of ``build/signoff-eco``.

============================================ ============ ============
Figure                                       release 1.2  eco-01
============================================ ============ ============
setup WNS func SS (ps)                       +14.2        +14.2
hold WNS func FF (ps)                        +3.7         +3.7
setup WNS func TT (ps)                       +84.1        +84.1
setup WNS shift SS (ps)                      +484.2       +272.4
============================================ ============ ============

The worst ends of the whole layout are the same as before, the link inputs
(``link_rx_data[132]``) for setup and ``u_link_tx.link_tx_data[1]`` for hold.
The patch's own ends at SS have these slacks:

======================================= ========== ==========================
End                                     Slack (ps) From
======================================= ========== ==========================
``u_regs.decoded_value[6]/D``           +29.2      ``u_regs.state[2]``
``u_regs.decoded_value[0]/D``           +56.5      ``u_regs.access_addr[3]``
``u_link_tx.credits[0]/D``              +86.9      ``u_row_staging.head[1]``
``spare_68_flop/D`` (error flag 6)      +125.1     ``u_regs.access_addr[4]``
``spare_66_flop/D`` (``err_credit``)    +149.5     ``u_row_staging.head[1]``
======================================= ========== ==========================

No hold repair was needed. The shift mode lost 212 ps at SS on the
register port's address into ``u_regs.decoded_value[6]``, and keeps
+272 ps.

Sign-off
--------

::

  N/A   antenna      the kit has no antenna rules
  PASS  frozen       9 of 9 items passed, 210 s
  PASS  equiv        6 of 6 items passed, 370 s
  PASS  electrical   13 of 13 items passed, 594 s
  PASS  slack        36 of 36 items passed, 596 s
  PASS  routing      6 of 6 items passed, 759 s
  ERROR goals        6 of 11 items passed, 0 s
  figures: wire_length_um=1.3888e+06 period_ns=0.7407 setup_slack_ns=0.014223 hold_slack_ns=0.00368
  PASS  gatesim      24 of 24 items passed, 516 s

The goals that fail are the five of the included limits whose figures come
from the bench and size checks (``bench_count_tokens_per_kcycle``,
``bench_tx_beats_per_kcycle``, ``bench_rx_beats_per_kcycle``,
``bench_max_first_address_latency_cycles`` and ``die_area_um2``), which this
run does not make. The six that it measures pass: the four cell counts at 0,
``setup_slack_func_SS_ns`` at 0.014223 (at least 0.0039) and
``hold_slack_func_FF_ns`` at 0.00368 (at least 0.0033).

The [frozen] figures of the check are cells_added 0, cells_removed 0,
cells_resized 0 and cells_moved 0, with nets_rerouted 90. M6, M7 and V6 are unchanged.

Whole sign-off
--------------

``make signoff-eco1 SIGNOFF_FLAGS=--record THREADS=8`` (run record-13, on
commit b78a02e) built the same layout again from the release-1.2 layout of
run record-12 (the DEF is byte-identical to the one above) and ran every
check of the configuration. It recorded the figures of
``lazulite_edm_eco1`` in runs/signoff.csv::

  PASS  frozen       9 of 9 items passed, 195 s
  PASS  slack        36 of 36 items passed, 284 s
  PASS  gatesim      24 of 24 items passed, 1147 s
  PASS  drc          3 of 3 items passed, 1730 s
  PASS  goals        12 of 12 items passed, 0 s
  SIGNOFF PASS lazulite_edm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The [frozen] figures are cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 90. Power at SS in the workload is 362.1 mW,
as in release 1.2, and the drop, port skew (26.4 ps) and clock-pin slew
(30.7 ps) are unchanged. The patched synthesis, which equivalence checks the
layout against, has 71,521 cells.

Earlier trials
--------------

The run went through four placements of the same patch, each routed and
checked for slack. The third was also checked for frozen, equiv, routing and
electrical, and passed them.

========================================== ============== ================================
Placement                                  setup SS (ps)  worst end
========================================== ============== ================================
plain distance, nearest spare              -672.2         ``u_regs.decoded_value[6]``
wire around the macros                     -48.1          ``u_regs.decoded_value[6]``
taps by arrival, flag below the column     -93.6          ``spare_12_flop/D``
late nets weighted, flag beside flags 0-5  +14.2          ``link_rx_data[132]`` (the start's)
========================================== ============== ================================

In the third the new flag and its gates settled below the macro column at
(80, 66) um, between the write data and reset taps, and its path from the
ERROR write decode (``_119206_``, 747 ps at SS) ran 145 um through a repeater.
Weighting the late nets and placing first from the taps that cannot move
took the flag to the decode's side.

Open
----

* The gap between the scoreboard column and the die's top edge now holds one
  new net (``eco_net_39``, flag to read path) at y = 375.9 um. The routing
  check passes, but a later change cannot cross the column there.
* The placement was tuned on this one patch. A layout with another start,
  such as a later release-1.2 build, needs ``make eco-layout`` and the slack
  check again, since the chosen spares and taps can differ.
* The reach of a tap does not depend on its driver. Every tap takes the x1
  reach, so the reset tap, driven by a ``BUFx4f``, may have more repeaters
  than it needs.
