route-05: detailed routing in one call
======================================

Since run v7 (hold-01.rst) the route stage called the detailed router twice,
because the first call of v7 left 202 violations in the expert map. The
route stage now calls it once, and flow/route_finish.tcl stops the stage
when any violation is left. The cause was found in the placement of the
expert map, and the fix is placement padding of its OA332 cells.

Each run below went from the floorplan of release 1.1 through placement,
clock tree and global route to one call of the detailed router. The stock
flow's stage targets (``do-place``, ``do-cts``, ``do-5_1_grt``,
``do-5_2_route``) were run with the settings of tools/flow.mk at 4 threads,
in a flow variant, with an empty route hook. At 4 and at 8 threads the same
floorplan gave the same routed database.

What the first call leaves
--------------------------

On the global route of release 1.1 the first call ends at 0 with the
router's seed at 0, 1, 2 and 3, so the second call of route-04 had nothing
to do. It gets there narrowly, however. After the fifth round 1,107
violations were open, and only the router's closing step cleared them. A
call stopped after six rounds without that step left 210, close to the 202
of v7.

================================ ================= ================= ===========
Place                            after round 5     after 6 rounds,   cause
                                                   no closing step
================================ ================= ================= ===========
east pin edge of the lane tables 979               101               pin access
expert map, x 60 to 111 um,      128               73                congestion
y under 110 um
elsewhere                        0                 36
================================ ================= ================= ===========

After round 5 the pin edge holds 947 M4 spacing markers against the lane
tables' own M4 blockage, along the whole column at x = 82.71 to 82.78 um.
They stay through every round and go in the closing step. The pins are
24 nm squares on M4 at x = 82.738 to 82.762 um, one every 0.144 um. The M5
track at 82.764 covers 10 nm of each pin, and a via from the track at
82.716 puts M4 within 72 nm of the blockage, the spacing that M4 needs
beside wide metal. The router is therefore likely to have a single M5 track
from which to reach every pin of a table. The placement of the lane tables
is unchanged here.

In the expert map the violations left are end-of-line and spacing faults on
M2 to M4, and dead ends, over clusters of OA332x1 cells. The block has
7,623 OA332 cells, the read multiplexers of the map, and at global route
4,315 of them stood less than one site from a neighbour. The first global
route was 479 tracks over capacity, two thirds of that at x 60 to 90 um and
y 70 to 100 um, just south of the lane tables. There 1.2% of the die was
above capacity, and the worst place reached 110%.

Placement draws
---------------

The same floorplan was placed again with the placer's seed at 2 and 3
(``GLOBAL_PLACEMENT_ARGS=-random_seed N``). With seed 2 the expert map
spread north along the lane tables, and with both seeds the global route
overflow about tripled. The draw with seed 3 ended the one call with 437
violations left, 373 of them in the expert map, and the places that the
router named first lay over 77 OA332x1 cells. This is the failure of v7.
A second call, as the stage made it since v7, took that route from 437 to 0
in 49 s.

Fix
---

flow/place_padding.tcl keeps one free site on each side of every OA332
cell, in global and in detailed placement (``PRE_GLOBAL_PLACE_TCL``,
``PRE_DETAIL_PLACE_TCL``). The padding is set in each placement session.
The clock tree and global route stages legalize without it, and 531 of the
OA332 cells stood against a neighbour again at global route.

========================================= ================= =================
Figure, seed 1 (the release placement)    release 1.1       padded
========================================= ================= =================
global route overflow, first / final      479 / 383 tracks  106 / 76 tracks
die above capacity, first global route    1.2%              0.0%
OA332 cells against a neighbour           4,315             531
setup WNS at global route                 +8.9 ps           +5.4 ps
hold WNS at global route                  +4.3 ps           +3.8 ps
violations, rounds 0 to 5                 18,105 / 7,052 /  13,584 / 4,476 /
                                          4,132 / 3,251 /   2,190 / 1,750 /
                                          2,080 / 1,107     1,289 / 987
left after one call                       0                 0
wire length                               1,454,824 um      1,385,975 um
detailed route, wall time                 64 s              75 s
design area                               59,055 um2        58,885 um2
========================================= ================= =================

The overflow left in the padded placement lies at the link band on the
south edge (x 180 to 230 um), as it did before.

==== ========== ========== =========== =========== ========== ==========
Seed Overflow,  Overflow,  Left,       Left,       Wall (s),  Wall (s),
     unpadded   padded     unpadded    padded      unpadded   padded
==== ========== ========== =========== =========== ========== ==========
1    383        76         0           0           64         75
2    1,182      255        0           0           160        76
3    1,192      276        437         0           60         113
==== ========== ========== =========== =========== ========== ==========

Overflow is that of the final global route, in tracks. With seed 2 the
unpadded call reached 0 only after several new starts. Setup WNS at global
route for seeds 2 and 3 was +0.4 and +0.3 ps unpadded and +0.2 and +7.2 ps
padded, and hold +2.9 and +0.6 ps unpadded and +1.0 and +4.3 ps padded.
The wall times depend on the load of the machine, and the same route took
64 s in one run and 81 s in another.

A trial that also padded the OA332 cells in the global route stage's
legalization (seed 1) left 3 violations after one call. They lay on M5 at
the pin edge of lane table 6 (x = 82.75, y = 150.05 um), between the nets
of ``wdata_in[8]`` and ``wdata_in[9]``, both driven from AND2 cells 14 um
to the east. The router named the wires over that table as the knot, and
gave buses led round it, wider channels or fewer supply straps across it as
cures. The padding was then kept to placement alone.

Check
-----

flow/route_finish.tcl counts the violations in the router's final report.
On the report of the call stopped after six rounds it failed with
"detailed routing left 210 violations", and on a folder without the report
with "is missing; the violations left are unknown". On the report of the
release route, which is empty, it passed.

Routed layout
-------------

``make route``, ``make final eco layout`` and the sign-off's slack check
(``--only slack``) were then run on the committed flow at 4 threads. The
route stage reproduced the padded run above and passed its check. The ECO
added 1,051 hold buffers, against 1,172 in route-04.

====================================== ================= =================
Sign-off slack, func                   route-04          route-05
====================================== ================= =================
setup WNS SS / TT / FF (ps)            +7.2 / +79.3 /    +6.0 / +77.2 /
                                       +108.6            +114.2
hold WNS SS / TT / FF (ps)             +23.4 / +17.3 /   +17.4 / +15.0 /
                                       +6.0              +6.8
====================================== ================= =================

The worst setup path is the link input ``link_rx_data[273]`` to
``u_link_rx.flit_data[273]``, and the worst hold at FF is
``u_link_tx.flit_data[80]`` to ``u_link_tx.link_tx_data[80]``.

Not checked
-----------

No other sign-off group was run on this layout. The spare cells of release
1.2 were not in these placements. They are placed after the padding has
been applied and can take the free sites in the map. The lane table pin
edge is still the slowest place for the router.
