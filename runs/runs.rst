Runs
====

Every layout run that decided something, newest last. Timing is at the SS
corner with the flow's constraints (scan flops, clock gates, 5% OCV, the
specification's uncertainty). "Placement" is the placer's own wire estimate,
"global route" the estimate after a global route of the placed design. Hold
is not judged before the clock tree.

============ ============ ============ ============ ===== ======== ===== ========= =================
Run          Stage        WNS (ps)     TNS (ns)     Hold  Overflow DRC   Area um2  Record
============ ============ ============ ============ ===== ======== ===== ========= =================
place-01     placement    -362.8       -656.3       \     119      \     58,111    place-01.rst
\            global route -287.0       -178.6       \
place-02     placement    -35.7        -0.2         \     \        \     \         place-02.rst
\            global route -48.9        -0.1         \     109
route-01     sign-off     -11.6        -0.09        -7.0  \        0     60,647    route-01.rst
route-02     sign-off     +1.4         0            +4.7  \        0     60,650    route-02.rst
route-03     sign-off     +3.9         0            +3.3  \        0     60,530    route-03.rst
release-1.0  sign-off     +3.9         0            +3.3  \        0     60,530    release-1.0.rst
timer-corr   sign-off     +3.9         0            +3.3  \        \     60,530    timer-correlation.rst
cts-01       clock tree   +9.5         0            \     \        \     \         cts-01.rst
hold-01      global route +8.9         0            +4.3  \        \     \         hold-01.rst
route-04     sign-off     +7.2         0            +6.0  \        0     59,124    route-04.rst
release-1.1  sign-off     +7.2         0            +6.0  \        0     59,124    release-1.1.rst
extract-01   sign-off     -4.7         -0.005       +5.5  \        \     \         extraction-01.rst
route-05     global route +5.4         0            +3.8  76       0     58,885    route-05.rst
\            sign-off     +6.0         0            +6.8  \        \     \
record-12    sign-off     +14.2        0            +3.7  \        0     59,123    release-1.2.rst
release-1.2  sign-off     +14.2        0            +3.7  \        0     59,123    release-1.2.rst
eco-01       sign-off     +14.2        0            +3.7  \        0     \         eco-01.rst
record-13    sign-off     +14.2        0            +3.7  \        0     \         eco-01.rst
release-1.3  sign-off     +14.2        0            +3.7  \        0     \         release-1.3.rst
shift-01     sign-off     +14.2        0            +3.7  \        \     \         shift-01.rst
record-14    sign-off     \            \            \     \        \     \         release-1.4.rst
release-1.4  sign-off     +14.2        0            +3.7  \        0     59,123    release-1.4.rst
2lane-01     placement    -26.3        -0.04        \     221      \     54,337    2lane-01.rst
\            sign-off     +4.7         0            +5.0  \        0     54,747
\            placement    -49.5        -1.38        \     31       \     54,303
\            sign-off     +3.0         0            +6.2  \        0     54,719
record-15    sign-off     +3.0         0            +6.2  \        0     54,719    release-1.5.rst
release-1.5  sign-off     +3.0         0            +6.2  \        0     54,719    release-1.5.rst
grade-01     global route +0.5         \            \     453      497   \         grade-01.rst
\            global route -33.7        \            \     450      0     \
\            global route -18.5        \            \     273      2     \
\            ECO          +3.3         0            +6.1  93       0     59,055
record-16    sign-off     +3.9         0            +6.0  \        0     59,055    grade-01.rst
release-1.6  sign-off     +3.9         0            +6.0  \        0     59,055    release-1.6.rst
drop-01      global route -3.1         \            \     120      16    \         drop-01.rst
\            global route -9.8         \            \     88       0     \
\            ECO          +4.4         0            +3.6  \        0     59,098
record-17    sign-off     +4.2         0            +3.8  \        0     59,098    drop-01.rst
release-1.7  sign-off     +4.2         0            +3.8  \        0     59,098    release-1.7.rst
power-01     power        \            \            \     \        \     \         power-01.rst
lowpower-01  global route +7.7         0            \     316      0     \         lowpower-01.rst
record-18    sign-off     +7.6         0            +5.3  \        0     59,106    lowpower-01.rst
release-1.8  sign-off     +7.6         0            +5.3  \        0     59,106    release-1.8.rst
vt-01        timing       \            \            \     \        \     \         vt-01.rst
wide-01      global route +0.6         0            \     425      0     \         wide-01.rst
\            ECO          +5.4         0            +6.1  \        0     58,905
record-19    sign-off     +5.2         0            +5.4  \        0     58,905    wide-01.rst
release-1.9  sign-off     +5.2         0            +5.4  \        0     58,905    release-1.9.rst
repair-01    ECO          -10.3        \            -9.6  79       0     \         repair-01.rst
\            ECO          +1.4         0            +5.4  \        0     \
\            ECO          +4.4         0            +5.6  \        0     \
record-20    sign-off     +6.0         0            +6.1  363      0     58,638    repair-01.rst
record-21    sign-off     +6.5         0            +4.7  51       0     54,310    repair-01.rst
record-22    sign-off     +3.0         0            +5.1  \        0     58,612    repair-01.rst
record-23    sign-off     +23.7        0            +5.4  610      0     58,464    repair-01.rst
repair-01    sign-off     +2.7         0            +4.7  503      0     58,692    repair-01.rst
repair-02    ECO          +8.0         0            +6.1  \        0     \         repair-02.rst
record-24    sign-off     +7.4         0            +5.6  503      0     58,693    repair-02.rst
release-2.0  sign-off     +6.0         0            +6.1  363      0     58,638    release-2.0.rst
release-2.0  sign-off     +7.4         0            +5.6  503      0     58,693    release-2.0.rst
release-2.0b sign-off     +6.5         0            +4.7  51       0     54,310    release-2.0b.rst
\            sign-off     +3.0         0            +5.1  \        0     58,612
\            sign-off     +23.7        0            +5.4  610      0     58,464
============ ============ ============ ============ ===== ======== ===== ========= =================

runs/signoff.csv holds the figures of the last full sign-off of each level
made with ``--record`` (records 20 to 24 for release 2.0, each SIGNOFF
PASS), as written by the sign-off command; its rows of
``lazulite_edm_eco1`` are record-13's, from the configuration of release 1.3
that is no longer built. A later full run must come within 2% of them. The timer-corr row times the layout of
release-1.0 in both timers on sign-off's parasitics; the cts-01 row is the
tree builder's trial of the SLVT tree on the placement of release 1.0, and
the hold-01 row the global route of run v9 (hold after the flow's repair, at
its 4 ps margin). The extract-01
row is the ECO of release 1.1 run again with sign-off's extraction and margins of
3 and 6 ps, checked for slack alone. The route-05 rows are the padded placement
at global route, with the violations left by a single call of the detailed
router as DRC, and the sign-off's slack check alone on its layout after the ECO.

The eco-01 row is the metal-only change of release 1.3 on the routed layout
of release 1.2 after its timing ECO, judged by the frozen, equiv, routing,
slack, electrical and goals checks and by the patched bench at gate level.

The repair-01 rows are the wide-memory derivative's first ECO of revision
0x4C5A_0102 and the power-recovered revision's ECO before and after the
hold-buffer trim, records 20 to 23 the sign-off of four levels of release
2.0 and the last repair-01 row the power-recovered revision's sign-off, which
failed its setup aim and was not recorded (overflow at global route over the
adjusted capacity). The repair-02 row is that revision's ECO with the trim
through inverters and SLVT twins, and record-24 its sign-off, which passed
(same route, so the same overflow). The release-2.0 rows are the release
runs of the 8-lane block and of the power-recovered revision from a clean
clone, whose layouts are those of record-20 and record-24. The release-2.0b
rows are the release runs of the two-lane derivative, the speed grade and
the wide-memory derivative, whose layouts are those of records 21 to 23.

The shift-01 row is the sign-off's timing groups on the layout of release
1.2 with the new shift constraints, and record-14 the two runs with
``--record --only constrained`` that renewed ``timed_endpoints`` for both
configurations afterwards. The release-1.4 row gives the figures of release
1.2's layout, which release 1.4 rebuilt byte for byte; its shift mode is in
runs/release-1.4.rst.

The 2lane-01 rows are the first and the fifth layout of the two-lane
derivative, at placement (the router's estimate after a global route of the
placed design) and by sign-off's timing groups on the routed layout after the
ECO.

The record-15 row is the whole sign-off of the derivative with ``--record``
on the layout of commit f3c6b5d, which wrote its rows of runs/signoff.csv
(SIGNOFF PASS, 28 checks, the record itself not applicable), and the
release-1.5 row the release run of the derivative on the same DEF.

The grade-01 rows are layouts of the 1.5 GHz speed grade at 666.7 ps: the
first, with every setting of the 8-lane block, the one at a placement
density of 0.52 that routed first, the one with the spine flush with the
north edge, and the grade's layout, whose row gives the timing of the ECO on
its own extraction and the overflow of its first global route. The DRC
column is the detailed router's violations left. The record-16 row is the
whole sign-off of that layout with ``--record``, which failed only the VSS
drop. The release-1.6 row is the release run of the grade on the
same DEF, whose sign-off failed only that drop.

The drop-01 rows are the speed grade with a third M6 VSS strap in each
period across the spine, which left 16 router violations at the lane tables'
pin edge, and the grade with one more VSS strap on M7 at the landing window
east of the spine, at global route and after its ECO on its own extraction.
The record-17 row is the whole sign-off of that layout with ``--record``,
whose only failure was the pending row of the VSS drop, which it no longer
needed.

The release-1.7 row is the release run of the grade on the same DEF, with
SIGNOFF PASS.

The power-01 row is sign-off's power check alone on the layout of release
1.2 (362.1 mW at SS in the workload), split by macro group and unit, with
each macro's enable duty in the workload and the power that gated macro
clocks would leave (about 206.8 mW, an estimate).

The lowpower-01 row is the first layout of the power-recovered revision,
with its macro clocks gated, at global route (the DRC column is the detailed
router's violations left), and the record-18 row the whole sign-off of that
layout with ``--record``, SIGNOFF PASS at 206.0 mW.

The release-1.8 row is the release run of the revision on the same DEF,
with SIGNOFF PASS.

The vt-01 row is the timing at SS of the SLVT cells of releases 1.2 and 1.8
on sign-off's parasitics, by unit, path class and slack, with the SLVT cells
of each flow stage of release 1.8.

The wide-01 rows are the ninth layout of the wide-memory derivative at global
route and after its timing ECO, and the record-19 row the whole sign-off of
that layout with ``--record``, SIGNOFF PASS at 172.8 mW.

The release-1.9 row is the release run of the derivative on the same DEF,
with SIGNOFF PASS.
