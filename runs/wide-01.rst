wide-01: first layouts of the wide-memory derivative
=====================================================

``lazulite_edm_wide_sram`` is the power-recovered revision with row staging
in eight and the return buffer in four 256x256 macros (34 macros, 42 gated
macro clock pins), laid out with ``BLOCK_SRAM=wide`` in the 8-lane block's
outline, pins and bumps. This run covers its first nine layouts, each
changed at the cause that the one before showed, and the whole sign-off of
the last with ``--record`` (record-19). Every macro figure is an estimate,
because the macro views are typical only.

Floorplan and routing
---------------------

Synthesis gave 71,819 cells (71,541 for the revision). The floorplan script
placed the return buffer as one column facing the middle, the staging as two
columns facing each other across one channel, and the index buffer against
the west staging column::

  [INFO FLW-0103] macros placed; axi band 12.0, return channel 18.6, lane region 29.2, staging channels 28.0, link band 12.0 um

The first route left 14 violations. Twelve lay between the index buffer and
the west staging column, whose edges the site snap had left 0.02 um apart,
too close for their M4 obstructions, so the index buffer now abuts the
column exactly, as the revision's two return banks do. The second route
then left 725 violations, all in the region south of the lane tables at x
60 to 90 um and y 70 to 100 um, where the expert map sits and where the
return buffer's read and write bits cross the boundary of macro rows 0 and
1. Global route had put that region 842 tracks over capacity, against 316
in release 1.8 (whose return banks stood side by side and needed no such
crossing). At a placement density of 0.52 instead of 0.55, as the speed
grade uses, the overflow fell to 531 tracks and the route closed with no
violation.

The pin script first took the north router span from the wrong staging
column, which moved the 8-lane block's pins too (its floorplan database no
longer matched release 1.2's). The span ends now come from the slice
layout's columns for the derivative and from the macros as before for every
other level. With the released pins, global route read 305 tracks over
capacity on 301 edges, all with free tracks (release 1.8: 316 on 313),
and detailed routing closed with no violation. By region the largest
overflow is 96 tracks south of the spine (x 80 to 100 um, y 80 to 120 um)
and 31 in the staging channel at its upper row boundary.

Clock taps, hold and SLVT
-------------------------

The clock tree script chose each gated macro's tap with a gate delay of
25 ps and moved it up to three times. Against release 1.8's single move
with the buffer's delay alone, the miss of the aims at the tree's estimate
fell from 19.0 to 14.5 ps rms (29 of 42 pins within 10 ps against 19 of
54). The worst misses are the lane tables, 24 to 31 ps late, and the
scoreboard, up to 31 ps early, where the tree offers no tap of the right
arrival near the spine::

  [INFO FLW-0147] macro clock arrivals from -30.9 to 30.6 ps off their aims

The ECO's first round left hold at +2.32 ps on the extracted wires, below
the floor of +3.3 ps, because the repair stops short of its 6 ps margin. The
level's ECO now runs another round while hold is under 4 ps, which gave
+6.13 ps on the earlier pins and +5.83 ps on the final layout.

Run vt-01 traced release 1.8's SLVT cells to the repair at global route in
the congested middle region. The flow's own power recovery at global route
does not run here (its helper's power report cannot name a corner, and the
router's repair made no change when called alone), so the level's ECO swaps
SLVT cells outside the clock tree back to their LVT twins where their paths
keep 20 ps of setup slack on the extracted wires, before the repair rounds::

  [INFO FLW-0176] vt recovery: 5956 of 19606 SLVT cells outside the clock tree have 20 ps of slack or more
  [INFO FLW-0177] vt recovery: 5399 cells back to LVT, worst setup 19.70 ps
  [INFO FLW-0174] eco round 1: worst setup 19.70 ps, hold 5.83 ps on extracted wires

The SLVT share of the logic cells fell from 8.73% to 2.59% (release 1.8:
9.17%, release 1.2: 4.46%).

=========================== ======== ======== ========== ======== =========
Layout                      Overflow Router   SLVT       ECO      ECO hold
                            (tracks) DRC      share      setup    (ps)
=========================== ======== ======== ========== ======== =========
1 first floorplan           611      14       \          \        \
2 index buffer abutting     842      725      \          \        \
3 density 0.52              531      0        7.92%      +12.02   +2.32
4 second hold round         531      0        \          +12.02   +6.13
5 released pins             305      0        8.73%      +19.73   +4.50
8 SLVT recovery             305      0        2.59%      +19.70   +5.83
9 spare groups of 1,000     425      0        3.60%      +5.42    +6.07
=========================== ======== ======== ========== ======== =========

Layouts 6 and 7 tried the flow's power recovery at global route, which
failed and changed nothing. Layout 4 was signed off whole without
``--record`` (SIGNOFF FAIL on the record check alone: 173.64 mW, setup
+13.2 ps, hold +6.0 ps, drop 1.10% and 1.46%). Its pins were not yet the
released ones.

Layout 8 was signed off whole with ``--record`` (SIGNOFF PASS, 172.29 mW,
setup +19.4 ps, hold +5.6 ps, DEF 52cb3ba1), but the project's spare check
then failed: 68 spare groups against the 80 that 1% of the logic asks for.
The spare script cuts the placed logic into parts of at most 2,400 cells,
none reaching farther than 45 um from its anchor, and in the slice layout the
reach split the logic finely enough. The derivative's logic is more compact,
so its parts now hold at most 1,000 cells, which gave 108 groups with every
logic cell within 39.8 um of a spare of each kind. The extra spare flops
changed the clock tree, and the routed layout kept less setup slack (+8.24 ps
before the ECO, +5.42 ps after its second round). A trial at 1,100 cells (106
groups) routed at -1.07 ps and left +3.37 ps after its ECO, so 1,000 was
kept. Layout 9 was signed off again with ``--record``; its rows replace
layout 8's in runs/signoff.csv.

Sign-off
--------

The whole sign-off of layout 9 (DEF 3f45f0d7) with ``--record`` ran for
33 minutes at ``-j 8``::

  SIGNOFF PASS lazulite_edm_wide_sram: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=172.82 period_ns=0.7407 setup_slack_ns=0.005163 hold_slack_ns=0.005367 ...

``make checks`` passed 8 of 8, ``make dropin-check`` passed (outline and
2,681 pins of release 1.2, 2,541 supply source points of the 8-lane block),
and ``make equiv`` proved the routed netlist equal to the level's RTL.

======================================= ================ ================
Figure                                  record-18        record-19
                                        (release 1.8)
======================================= ================ ================
power at SS, workload                   206.0 mW         172.8 mW
macro clock pins                        41.0 mW          21.7 mW
macros, total                           157.0 mW         125.4 mW
standard cells with the clock tree      49.0 mW          47.4 mW
macros, gated macro clock pins          46, 54           34, 42
setup WNS func SS                       +7.6 ps          +5.2 ps
hold WNS func FF                        +5.3 ps          +5.4 ps
static drop VDD, VSS                    1.57%, 2.10%     1.09%, 1.48%
worst VDD, VSS                          return buffer,   return buffer
                                        west row end     bank 0 half 0,
                                                         west clock buffer
mean insertion at port registers (SS)   307 ps           313 ps
port skew, clock-pin slew at TT         20.4 ps, 30.5 ps 18.4 ps, 30.2 ps
gated macro clock arrivals at SS        223 to 321 ps    256 to 320 ps
grid share of M6, M7                    18.6%, 23.9%     18.6%, 23.9%
SLVT share                              9.2%             3.6%
hold buffers                            3,352            3,241
spare groups, farthest logic cell       91, 40.6 um      108, 39.8 um
cells synthesized                       71,541           71,785
global route over adjusted capacity     316 tracks       425 tracks
router violations                       0                0
======================================= ================ ================

Global route put 13 tracks over the adjusted capacity in the staging
channel and 46 in the return channel (release 1.8: 22 in its two staging
channels, 24 in its return channel), every edge with free tracks. The
largest overflow is still south of the spine beside the expert map.

The staging read keeps 236.7 ps of setup slack at SS out of the staging
macros into the link band (``make sram-clocks``), about a third of the
period, and the return read 328.0 ps. The macros' groups lead the registers
by 4.7 ps (index buffer) to 57.3 ps (return buffer) at SS.

The power split (``make power-split`` on the run's report) matches sign-off
to the hundredth of a milliwatt: the gated clock pins of row staging draw
6.93 mW and of the return buffer 12.33 mW, half of release 1.8's, the
limits' fixed figure is 97.0 mW against 109.0, and macro leakage 4.38 mW
against 5.93. The kit's 256x256 view charges the 256x128's clock energy and
leakage for twice the bits, so these savings rest on the views. Charged per
bit, as two 256x128 accesses, the macros would add about 19.3 mW of clock
pins and 1.55 mW of leakage, about 193.7 mW in all (an estimate).

Not checked in this run: the timer comparison, the path lists and the scan
timing, which the release run makes (release-1.9).
