drop-01: the speed grade's VSS drop, traced and fixed
=====================================================

Record-16 missed the static drop on VSS: 19.9 mV (3.16%) at lane 5's table,
against 18.9 mV. This run traced where that drop arises, tried four fixes on
the cells of record-16 and laid out the one that routed. Every drop figure
below is sign-off's ``ir`` check (``signoff run --only ir``, each with its own
``--out``), unless it is marked as an estimate.

Where the drop arises
---------------------

``make drop-report`` reads sign-off's ``ir/VSS.current.csv`` and
``ir/VSS.voltage.csv``. With the bumps at 0 V and every load drawing current,
the drop at a node is the least sum of current times resistance over the
paths to a source, so the script follows that path from the worst macro to
its bump through M4 to M7 alone and splits it by layer. The resistances are
the platform's per-micron figures at each layer's least width, and a via
array's cuts are shared among the current table's edges that it carries.
Over the upper grid alone the path can only read high, and it read 20.04 mV
against sign-off's 19.90 (+0.7%) on VSS and 16.69 against 16.89 mV (-1.2%)
on VDD, so the lower layers carry little of this current. The script fails
when the two differ by more than 3%; it did so on a source list of another
bump phase (-7.5%) and on a current table cut short (no source reached).

=================== ================== ==================
Part of the path    VSS, lane 5 (mV)   VDD, lane 0 (mV)
=================== ================== ==================
macro pins (M4)     4.44               0.51
V4                  1.00               0.15
M5                  1.45               4.28
V5                  0.39               0.33
M6                  10.70              1.06
V6                  2.06               0.87
M7                  0                  9.50
total (sign-off)    20.04 (19.90)      16.69 (16.89)
=================== ================== ==================

On VSS, 12.8 mV (64%) lies in the M6 strap and the V6 via from the lane
tables to the first VSS M7 strap that lands in a bump's window, at x =
85.58 um. The VSS window ends at x = 84.37 um, 2.0 um east of the lane
tables' pin edge, so each M6 VSS strap carries the spine's current 4.1 um
to that strap. Across x = 83.5 um the 67 M6 VSS straps over the spine carry
124 mA, 1.3 to 3.7 mA each, the most in the rows of the VSS windows. The
macro's own pins and vias take 5.4 mV, and the VSS M7 straps over the
tables (x = 79.75 um) land in no window. VDD is limited elsewhere: the top
table, lane 0, reaches its bump row 20 um south along M7 (9.5 mV), since the
row north of it lies off the die. The drop maps of both rails, with the
supply sources as dots, are drop-01-record16.png and, after the fix,
drop-01-record17.png.

Candidates
----------

The estimate is ``make ir-estimate`` with sign-off's instance power. It read
the same VSS figure for every bump phase below, which sign-off did not, so it
served only to compare grids.

================================= ======== ================== ========= ============= ===============
Candidate, on record-16's cells   VDD      VSS worst          lane 5    estimate      outcome
                                                              VSS (mV)  VSS / VDD
================================= ======== ================== ========= ============= ===============
none (record-16)                  2.68%    3.16%, lane 5      19.90     3.74 / 6.32%  miss
bump lattice 3.72 um west         4.52%    3.59%, SE corner   19.88     3.73 / 7.30%  rejected
bump lattice 2.0 um west          2.64%    3.59%, SE corner   19.88     3.73 / 6.19%  rejected
bump lattice 3.72 um west,        4.75%    3.59%, SE corner   19.64     \             rejected
1.35 um south
third M6 VSS strap in each period 2.68%    2.96%, SE corner   16.51     3.32 / 6.32%  16 route
across the spine                                                                      violations
VSS M7 strap at the window's      2.68%    2.96%, SE corner   17.32     3.34 / 6.32%  laid out
west edge
================================= ======== ================== ========= ============= ===============

Balancing the lane tables between a VDD and a VSS column by the bump phase
did not shorten the VSS path, because the first landing VSS strap stays at
85.58 um until the window moves 4.6 um, while the VDD windows leave the
tables and the VSS windows leave the south-east corner (22.6 mV there). A
third M6 VSS strap in each 11.264 um period, from the spine's west edge to
the landing strap, cut lane 5 to 16.5 mV, but its layout left 16 violations
on M5 and V5 along the lane tables' pin edge (x = 82.32 to 82.37 um), where
the new M6 took the pins' way up, as the denser M6 of run grade-01 did.

The fix adds one VSS strap on M7 (0.544 um, over the spine's height) on the
first M7 track 0.1 um inside the window's west edge, x = 84.496 um, joined to
every M6 VSS strap that it crosses by pdngen's own M6 to M7 via
(flow/pdn_spine.tcl, speed grade only). M5 and M6 are unchanged at the pin
edge. In its windows the strap carries supply sources, so the supply source
list was regenerated from the layout.

Layout and sign-off
-------------------

``make final eco layout BLOCK_MHZ=1500`` with the strap (6.3 minutes at 8
threads): the worst path at global route was -9.8 ps (1.5% of the period,
``link_rx_data[455]``), detailed routing closed in one call, and the ECO
ended after one round at +4.35 ps setup and +3.57 ps hold on its extracted
wires. The whole sign-off with ``--record`` (record-17, 38 minutes at -j 8)
failed only the pending row, which then had nothing left to cover::

  FAIL  ir           2 of 3 items passed, 1428 s
        fail pending/drop/VSS: nothing fails under the pending row lazulite_edm_1500mhz:ir:drop/VSS: remove the row
  SIGNOFF FAIL lazulite_edm_1500mhz (not signed off): 27 passed; failed: ir; ...

The row was removed. The split on record-17's tables reads 17.66 mV against
sign-off's 17.48 mV at lane 5, 14.8 mV of it in the M6 run, now shared by two
landing straps (2.7 mA of the 3.9 mA in the worst row lands at the new one).

==================================== ============== ==============
Figure                               record-16      record-17
==================================== ============== ==============
VDD drop, worst pin                  2.68%, lane 0  2.68%, lane 0
VSS drop, worst pin                  3.16%, lane 5  2.89%, SE corner
VSS drop, lane 5's table             19.90 mV       17.48 mV
VSS drop, south-east corner          18.67 mV       18.22 mV
grid share M6 / M7                   18.6 / 24.0%   18.6 / 24.2%
setup func SS, hold func FF          +3.9, +6.0 ps  +4.2, +3.8 ps
hold buffers                         2,803          3,284
SLVT share                           10.6%          12.8%
power at SS, workload                402.6 mW       403.3 mW
==================================== ============== ==============

The new worst VSS pin is a row end in the south-east corner (226.77, 7.56),
22 um east of the last VSS window, where the rails ran 2.6 um to their
first via stack in record-16's layout. It stood at 18.67 mV in record-16 already, and no change
of this run was aimed at it. Its margin is 0.11 points; the lane tables keep
0.23.

CI
--

A clean clone of commit cf325d2, run by ``.ci/run`` with an empty HOME,
passed 9 of 9 in 25 min 30 s, and its grade layout has the DEF of record-17
(md5 ff27c9fb).

Not checked
-----------

The split follows one path of steepest descent; where currents divide, another
path of the same drop would split it differently. It covers macros only, so
the south-east corner's drop was not split. The macro currents rest on the
typical-only macro views and the specification's fixed macro power, so every
drop figure here is an estimate in that sense.
