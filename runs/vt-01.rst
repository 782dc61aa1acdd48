vt-01: where the SLVT cells of release 1.8 come from
=====================================================

The SLVT share of the logic cells rose from 4.46% in release 1.2 (DEF md5
b918f15c) to 9.17% in release 1.8, the power-recovered revision
lazulite_edm_low_power (DEF md5 816677ef), and standard-cell leakage rose by
0.4 mW. This run traces the 4,141 added SLVT cells to the units, path
classes and flow stages that took them, and counts how many could take their
LVT master back. Cells are counted as in ``make check-vt``: logic cells only,
without taps, fill, decaps and macros.

What was run
------------

``make vt-paths`` loads a layout at SS with the parasitics that sign-off
extracted and the functional constraints, as ``make path-classes`` does. For
every SLVT logic cell it takes the worst setup path through its output pin
and sums the cells by unit, by the class of that path and by its slack. A
cell named by number (synthesized logic, repair buffers) takes the unit of
the nearest named cell on that path, looking back to its drivers first. Clock
buffers and the 54 macro clock gates are counted as clock tree, and cells on
no timed path (the ``scan_en`` tree, held by case analysis) as untimed.

::

  make vt-paths VT_DEF=<release 1.2 DEF> VT_SPEF=<its sign-off SS.spef>
  make vt-paths VT_DEF=<release 1.8 DEF> VT_SPEF=<its sign-off SS.spef>
  make vt-stages VT_STAGE_DEFS="3_place.def 4_cts.def 5_1_grt.def 6_final.def <release 1.8 DEF>"
  make vt-delay-ratio

``make vt-stages`` counts the SLVT cells of each stage DEF by unit from the
DEFs alone, naming an unnamed cell by the nearest named cell through the
nets, drivers first. The two rules agree on the expert map and the lanes and
differ by up to 126 cells elsewhere (regs), because a cell between two units
goes to its driver's unit through the nets and to its worst path's through
the timer. The two timing runs took 3 and 5.5 minutes at 4 threads.

Both scripts fail on a master of no known flavour, a DEF section they cannot
read, a layout with no SLVT logic cell, and a timed cell whose worst path
cannot be traced. On a copy of the release 1.2 DEF whose SLVT masters were
renamed to LVT, each failed::

  FAIL vt paths: no SLVT cell among the 87577 logic cells of .../bad/lazulite_edm.def
  FAIL vt stages: .../bad/lazulite_edm.def has no SLVT logic cell

A cell could go back to LVT when the slack of its worst path exceeds the
extra delay of the LVT master. That delay is taken as the cell's own delay on
the path times a fixed ratio less one. ``make vt-delay-ratio`` compares the
SS delay tables of the 200 cell pairs (entries of 5 ps and more): LVT is
1.216 times SLVT at the median, 1.396 at the 95th percentile and 1.833 at the
99th. The count is given at 1.40 and at 1.83. Every cell is judged alone,
and the slower output slew's effect on the next stage is left out.

By unit and class
-----------------

SLVT cells by the class of the worst path through them, release 1.2 against
release 1.8 on the second line of each unit (reg-reg is register to register,
gate en the clock gate enables):

=============== ======= ===== ====== ==== ====== ==== ===== ===== ======= =====
Unit            reg-reg input output into out of gate reset clock untimed all
                                     SRAM SRAM   en         tree
=============== ======= ===== ====== ==== ====== ==== ===== ===== ======= =====
u_expert_map    111     0     0      53   0      0    0     0     0       164
\               1,916   0     0      134  0      0    0     0     0       2,050
u_link_rx       176     384   1      0    0      0    0     0     0       561
\               208     556   2      0    0      0    0     0     0       766
u_regs          259     0     0      14   0      0    0     0     0       273
\               488     0     0      13   0      11   0     0     0       512
u_lane          98      0     0      2    23     0    0     0     0       123
\               344     0     0      0    108    0    0     16    0       468
u_row_fetch     339     10    15     0    0      0    0     0     0       364
\               292     110   12     0    0      0    0     0     0       414
u_row_staging   1       0     0      45   0      0    0     0     0       46
\               24      0     0      350  0      23   0     16    0       413
u_link_tx       102     0     90     4    0      9    0     0     0       205
\               285     0     65     15   0      19   0     0     0       384
u_writeback     161     8     23     0    0      3    0     0     0       195
\               261     20    43     1    0      18   0     0     0       343
u_router_in     15      10    0      0    0      0    0     0     0       25
\               64      146   0      0    0      0    0     0     0       210
u_return_buffer 171     0     0      41   0      0    0     0     0       212
\               118     0     2      43   0      0    0     8     0       171
u_index_buffer  11      0     0      15   13     0    0     0     0       39
\               47      0     0      3    82     4    0     8     0       144
u_scoreboard    23      2     0      9    0      0    0     0     0       34
\               59      2     0      0    0      50   0     4     0       115
other units     76      0     0      9    0      3    9     0     0       97
\               224     0     3      6    1      19   21    2     0       276
no unit         0       4     1      0    0      0    0     1,496 71      1,572
\               0       3     2      0    0      0    0     1,661 119     1,785
all             1,543   418   130    192  36     15   9     1,496 71      3,910
\               4,330   837   129    565  191    144  21    1,715 119     8,051
=============== ======= ===== ====== ==== ====== ==== ===== ===== ======= =====

The row "no unit" holds the clock tree buffers, the ``scan_en`` tree and
the untimed cells that no unit name reaches.

The slack of the worst path through each timed SLVT cell at SS:

=============== ============ ============
Slack           Release 1.2  Release 1.8
=============== ============ ============
below 10 ps     0            0
10 to 30 ps     24           60
30 to 60 ps     396          451
60 ps and more  1,923        5,706
cells timed     2,343        6,217
=============== ============ ============

By stage
--------

The stage DEFs of release 1.8, counted by ``make vt-stages``:

=============== ======= ====== ====== ====== ==========
Unit            Placed  Clock  Global Final  Layout
                        tree   route         after ECO
=============== ======= ====== ====== ====== ==========
u_expert_map    1,336   1,090  2,049  2,049  2,049
clock tree      0       1,661  1,661  1,661  1,661
u_link_rx       605     239    815    815    773
u_lane          1,048   374    468    468    468
u_row_fetch     1,224   424    457    457    457
u_regs          648     334    386    386    386
u_row_staging   1,312   373    379    379    379
u_writeback     1,861   349    371    371    371
u_link_tx       842     312    345    345    345
other           3,601   951    1,162  1,162  1,162
all SLVT        12,477  6,107  8,093  8,093  8,051
SLVT share      15.15%  7.03%  9.24%  9.24%  9.17%
inserted        \       2,129  191    0      0
swapped to SLVT \       1,027  2,163  0      0
left SLVT       \       9,526  368    0      42
=============== ======= ====== ====== ====== ==========

The clock tree stage's repair gives back most of the placement's SLVT cells
and inserts the tree (1,661 SLVT buffers and gates). The repair at global
route then swaps 2,163 cells to SLVT and inserts 191, of which 959 go to the
expert map and 576 to link_rx. Routing adds none, and the timing ECO returns
42 cells of link_rx to LVT.

Cause
-----

Most of the rise is the repair at global route in the expert map. The map
took 1,886 more SLVT cells than in release 1.2 (881 of them repair
buffers), and at sign-off every one of them lies on a path with at least
57.5 ps of slack (median 113.3 ps), nearly all register to register inside
the map. The paths that took them were failing on the global route's wire
estimate and not on the extracted wires. Run lowpower-01 found the global
route 316 tracks over capacity on 313 gcell edges against 68 in release 1.2,
with the tightest area in the middle region south of the lane tables, which
is where the placer puts the expert map. The detoured global routes there
read longer than the wires that detailed routing built, and repair met them
with SLVT. The same holds in smaller numbers for the register-to-register
paths of regs, the lanes, link_tx and writeback.

The second part follows the gated macro clocks. The macro pins arrive
between 223 and 321 ps at SS against the registers' 306.6 ps (run
lowpower-01), so a macro clocked early shortens the paths into it and one
clocked late the paths out of it. Into SRAM took 373 more SLVT cells (row
staging 305), out of SRAM 155 more (lanes 85, index buffer 69), and the clock
gate enables 129 more (scoreboard 50, row staging 23). The clock tree holds 219 more, of which 54 are the
``ICGx4_ASAP7_75t_SL`` macro gates. The input paths of link_rx, router_in
and row_fetch took 419 more.

At 1.40 times the delay, all 6,217 timed SLVT cells of release 1.8 have the
slack to go back to LVT, each alone (6,201 at 1.83). In release 1.2 all
2,343 do. The 1,715 clock tree cells and the 119 untimed ones are not
judged. At the 74.6 nW that an SLVT cell leaks over its LVT twin (6.37 times
13.9 nW, Power at SS in the specification), the 4,141 added cells account
for about 0.31 mW of the 0.4 mW.

Not checked
-----------

The cells were judged one at a time, so the count is an upper bound. Cells
that share a path add their delays, and a set that goes back together must
be timed as a whole, at SS for setup and at FF for hold. The attribution to
global route rests on the stage counts and on the slack at sign-off, since
the flow's global-route timing was not read again. The 30 traced pins whose
path reads more than 1 ps below the pin's own slack keep the path's figure.
