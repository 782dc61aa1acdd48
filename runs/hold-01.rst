hold-01: hold buffers
=====================

Release 1.0 carries 17,282 hold buffers from the clock-tree stage and 20,022
in the routed layout, against 23,593 registers. ``make checks`` now counts
them (scripts/hold_buffers.py) by the pin that each chain of buffers
protects. On the clock-tree DEF of release 1.0:

========================================= ========= =======
Protected pin                             Buffers   Chains
========================================= ========= =======
scan input (SI) of a scan flop            8,684     5,897
D of a flop, directly or through logic    5,613     2,313
SRAM data, address and enable inputs      1,756     483
behind an input port                      1,227     295
in front of an output port                2         2
========================================= ========= =======

A chain that feeds both an SI pin and logic counts as SI (179 chains, 384
buffers), so SI is 192 higher and D 180 lower than in a split by halves.

Causes and fixes
----------------

Each row below changed one thing on the same placement (that of release 1.0)
and was judged by the count at the clock-tree stage and at global route,
where the flow's second repair runs.

* Tree depth. The shorter SLVT tree (cts-01.rst) shortens the clock paths
  below the common point, which the 5% derates charge on every hold check.
* Padding. The router's hold repair also pads ends that meet the margin
  narrowly. At global route with a 4 ps margin it reached the margin after
  1,863 buffers and went on to 3,896. The repair now mends only the misses.
* Hold-delay cells. The kit's HB1xp67 to HB4xp67 give up to 30 ps at FF in
  the area of a BUFx4, which gives 17 ps. They are barred from setup repair,
  which would take them for small buffers (setup at the clock-tree stage fell
  from +9.5 to -40.5 ps with them free), and allowed in hold repair, in the
  clock-tree and global-route stages.
* Scan order. Chains stitched by placement link flops on different clock
  leaves (12,260 links). Restitched in tree order after the tree is built,
  neighbours share a leaf or a parent buffer (3,331 links across leaves), and
  the SI ends under the margin before repair fall from 2,810 to 35. The scan
  wire grows from 39.4 to 75.1 mm.
* Timer. The router times two inputs of one gate that carry one signal as
  switching together, which sign-off does not (timer-correlation.rst). That
  read hold at FF up to 15 ps worse at 4,040 registers of release 1.0. It is
  turned off in every session of the flow.
* Margin. With the timers in agreement, the hold margin of the clock-tree and
  global-route repairs went from 10 to 4 ps. The ECO on the routed layout keeps
  10 ps, because its own extraction reads the worst hold about 6 ps better than
  sign-off's.
* SRAM clocks. Each macro group's clock leads the registers by an amount
  chosen from its setup slacks (integration notes, SRAM clocks), which pays
  part of the macros' 50 ps hold.
* Global route. The stock step repairs setup and hold in one call. On the new
  tree it swung between ends and inserted 3,649 buffers for 319 ends. The
  hold repair now runs apart there too, as in the clock-tree stage (502).

======================================================= =========== =========== ========
Change, cumulative                                      clock tree  global      routed
                                                                    route
======================================================= =========== =========== ========
release 1.0                                             17,282      19,906      20,022
SLVT tree                                               13,035
hold-delay cells in hold repair                         8,392
macro clock taps by arrival, leads                      7,701       13,261
repair of misses only, margin 4 ps                      5,162       8,196
scan chains restitched (run v7)                         2,369       3,159       3,202
inputs of a gate timed apart (run v8)                   2,338       5,987       6,030
global-route hold repaired apart (run v9)               2,338       2,840       3,256
======================================================= =========== =========== ========

Runs v7 to v9 went through routing and the ECO. v7 routed with 202
violations left after the router's rounds in the expert map, where more nets
than tracks stood over a cluster of OA332 cells; a second call of the router
from the wires that stood ended at 0, and the route stage now makes that call
(flow/route_finish.tcl). The sign-off's timing of v7, whose ECO kept a 6 ps
hold margin, gave hold -2.9 ps at FF and setup -1.5 ps at SS on a link input,
so the ECO's margins are 10 ps for both.

Not checked: the count at other placements, and how much each change alone
gives on the final layout; the rows are cumulative, in the order they were
made.
