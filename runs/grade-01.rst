grade-01: first layouts of the 1.5 GHz speed grade
==================================================

The speed grade was laid out by the scripts of the 8-lane block with
``make final eco layout BLOCK_MHZ=1500``, from the grade's own synthesis
(71,715 cells, 46 macros, 11,685 um2 of cells) in its own outline (234.414 x
375.030 um core). A layout took 8.5 to 9 minutes from the floorplan through
the timing ECO at 8 to 12 threads. Timing is at SS with the flow's
constraints at 666.7 ps. Overflow is the global route's, first after the
clock tree and then after its repairs.

Route
-----

The first layout kept every setting of the 8-lane block. Setup at global
route was +0.5 ps, so the repairs closed the clock, but the detailed router
left 497 violations, all on M4 along the lane tables' pin edge at x = 83.36
to 83.42 um::

  Violations left: 213 Metal Spacing on M4, 145 Lef58SpacingEndOfLine on M4, 77 Short on M4, ...
    14 at ( 83.36 144.49 ) - ( 83.42 145.46 ): pins or wires hemmed in by obstructions or supply wires

The floorplan script places the spine from the bump lattice, which is centred
on the die. On the grade's wider die the pin edge came to 83.464 um, under a
pair of core M5 straps (83.376 to 83.688 um), whose vias walled the pins in.
In the 8-lane block the edge stands at 82.762 um, midway between two pairs
and 2 nm short of an M5 track. The spine now moves by whole sites, only where
the edge falls under a pair, to the nearest place that is clear of the straps
and keeps the 8-lane block's distance to the M5 tracks. For the grade that
is 13 sites west, which puts the lane tables where the 8-lane block has them.
A first version of the rule that moved the edge midway between pairs, 8 nm
short of a track, still left 39 violations there. The 8-lane and two-lane
outlines fall under no pair, and their DEFs are unchanged.

With the pin edge cleared, the expert map decided. At the 8-lane block's
placement density of 0.55 the first global route was 508 tracks over
capacity (107 in the 8-lane block), most of it on horizontal layers over the
map south of the lane tables, and the router left 164 violations there. The
map's cells were no denser than in the 8-lane block (1,232 against 1,336 um2
of cells in x and y of 60 to 120 um), but 43% of the nets over the hot spots
came from repair buffers, which the 1.5 GHz repairs add to the map's select
and lookup nets.

======================================= ============ ============ ================
Placement                               Overflow     Setup at     Detailed route
                                        (tracks)     global route
======================================= ============ ============ ================
density 0.55, as the 8-lane block       508 / 453    +0.5 ps      164 left
OA332 padded by two sites               517 / 415    -16.7 ps     not routed
no timing-driven placement              574 / 578    -28.8 ps     not routed
8-lane outline                          400 / 324    -28.1 ps     not routed
1.35 GHz constraints                    283 / 199    \            not routed
density 0.50                            109 / 88     -45.0 ps     not routed
density 0.45                            138 / 70     -58.7 ps     not routed
density 0.52                            178 / 116    -11.8 ps     39 left, pin edge
density 0.52, spine 13 sites west       478 / 450    -33.7 ps     closed
======================================= ============ ============ ================

Below 0.52 the link band spread away from its pins, and the link inputs
(``link_rx_data`` into ``u_link_rx.flit_data``) and the writeback's clock
gate enable behind ``axi_wready`` missed setup by up to 46 ps. The grade
takes 0.52. Overflow at global route did not predict the detailed route: the
last row routed with 450 tracks over and the row above it did not with 116.
Placement at these settings is sensitive to small changes, and the pin edge
of the lane tables stays the router's hardest place, as in the 8-lane block
(route-05).

Timing ECO
----------

The ECO of the routed layout ended at +1.4 ps setup and +2.5 ps hold on its
extracted wires, and sign-off's first run on it failed two items::

  FAIL  electrical  slew/func/SS: 1 pins over; worst hold28675/Y 0.5597 ns (at most 0.32)
  FAIL  slack       setup/func/SS: -0.000406 ns (at least 0), link_rx_data[195] to u_link_rx.flit_data[195]$_DFF_P_/D

The hold buffer drove 18 write-mask pins of lane 5's table. The ECO now
repairs slew, capacitance and fanout first in each round where a limit is
missed, and leaves a layout that meets them as it was (the 8-lane and
two-lane DEFs are unchanged). The grade's ECO then took two rounds and ended
at +2.9 ps setup and +5.4 ps hold.

Static drop
-----------

The same sign-off run read VDD 2.70% and VSS 3.09% (19.5 mV at lane 5's
table) at 402 mW, as the plan expected from the 8-lane block's 2.79% and the
higher current. The plan's first lever is a denser M6. An estimate on the
routed cells with sign-off's instance power (``make ir-estimate``) read VSS
9% lower and VDD 5% higher with M6 straps every 165 tracks instead of 176.
Every layout with that grid failed to route at the lane tables' pin edge,
on M5 under the lower edge of VSS straps:

=========================================== ===========================
M6 straps                                    Detailed route
=========================================== ===========================
every 10.56 um, offsets 1.888, 5.408, 8.928  50 left
the same, 1 um soft channel by the pin edge  21 left
the same, 2 um soft channel by the pin edge  25 left
every 10.56 um, half a period later          66 left
=========================================== ===========================

The plan's second lever, M7 pairs every 5.62 um instead of 5.832 um, routed
with no violation, but the estimate read VSS 4.16% against 4.05% on the
same power (VDD 5.33% against 5.76%), because fewer of the new straps'
points fall under the VSS bumps' pads, and the ECO left setup at -9.3 ps on
the writeback's clock gate enable behind ``axi_wready``. The estimate reads
higher than sign-off (4.05% for 3.09% on VSS) and is used only to compare
grids on the same cells. The drop is therefore left at 3.09% and listed in
signoff/pending as a miss of the grade, with the layout of the last row of
the placement table as the grade's layout.

Figures of the chosen layout
----------------------------

The floorplan check then refused the spine, which stopped 1.11 um short of
the north core edge on the grade's die, and a spine made flush with the edge
left 2 violations on M5 at the lane tables' pin edge. There the next core M5
pair stands 0.70 um east of the edge, as in the 8-lane block. The spine now
moves to a place with at least 1 um of M5 before that pair, 21 sites west of
the script's first place (1.13 um), and that layout routed with no
violation, 93 tracks over at global route, and its ECO ended after two
rounds at +3.3 ps setup and +6.1 ps hold. It is the grade's layout (DEF md5
7f0968d4).

The whole sign-off of that layout with ``--record`` (record-16, 35 minutes
at -j 8) failed the drop alone and wrote the grade's rows into
runs/signoff.csv::

  FAIL  ir           1 of 2 items passed, 1281 s
        fail drop/VSS: 3.1581 % (at most 3), 19.9 mV at u_lane[5].u_index_lane.u_table.u_macro (78.15, 191.664)
  PASS  slack        36 of 36 items passed, 377 s
  SIGNOFF FAIL lazulite_edm_1500mhz (not signed off): 27 passed; failed: ir

VDD dropped 2.68%. Setup at SS was +3.9 ps and hold at FF +6.0 ps, power
402.6 mW. The flush spine moved the lane tables 1.1 um north, nearer the VSS
row above the top table, but VSS rose from 3.09% to 3.16%. The VSS drop stays
listed in signoff/pending.

=================================== ============ ============ ============
Path class at SS, 666.7 ps (ps)     release-1.4  record-16    change
                                    retimed
=================================== ============ ============ ============
register to register                -24.3        +20.1        SLVT, sizing
input to register                   -10.8        +3.9         sizing, ECO
register to output                  +46.1        +61.1        \
into SRAM                           -29.7        +33.3        SLVT, sizing
out of SRAM                         -18.6        +24.7        SLVT, sizing
reset (rst_n)                       +39.9        +88.0        \
=================================== ============ ============ ============

The classes are ``make path-classes`` on sign-off's parasitics of each
layout. The worst class is the link inputs (``link_rx_data[128]`` into
``u_link_rx.flit_data[128]``), so the grade's Fmax at SS is 1 / (666.7 - 3.9
ps) = 1.509 GHz.

CI
--

A clean clone of commit 4998905, run by ``.ci/run`` with an empty HOME while
record-16 ran beside it, passed 9 of 9 in 29 min 15 s. The derivative's and
the grade's flows run side by side at 6 threads each. The grade's layout in
CI is the one above (its route check passed at +3.3 ps).
