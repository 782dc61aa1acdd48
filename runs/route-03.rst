route-03: grid, spine and macro clock buffers; first sign-off pass
==================================================================

Run route-02 closed timing with the ECO stage, and left two groups open:
static drop at the lane-table macros and the clock tree around the macros.
Both were taken up at once, from the main flow at commit 51a0e57 (RTL at
d1f9f61), and the whole sign-off was run on the result with ``--record``
(45 minutes at -j 8). The layout picture is route-03.png.

Static drop
-----------

Sign-off charges each macro its Liberty power at the workload plus the fixed
macro power of the limits, so a lane table (fakeregfile_128x64, 8.36 x 33.6 um)
is charged about 8.9 mW rather than 1.5 mW. The spine (four scoreboard
macros, two offset tables and eight lane tables) draws about 103 mW in a strip
16.7 um wide. The bump lattice is centred on the die, so a VDD column
(x = 68.7 um) ran through the spine while the VSS columns stood 25 um away on
each side, and VSS current crossed the M6 mesh sideways. The drop map also
showed a VSS spot of 4.9% at the south-east corner, where row ends lay 4 um of
rail from the nearest M5 strap. Denser M5 over the lane tables alone, or wider
and denser M6 and M7 alone, left VSS at 4.5% to 5.8% in trials of the
sign-off's own drop step on the routed route-02 cells.

The grid now shares M6 unevenly: VSS takes two straps in three (11.264 um
period). The M7 pairs stand every 5.832 um, the M5 pairs every 2.7 um, and a
macro grid puts M5 pairs every 1.2 um over the spine macros, so that every
M4 supply bar has a via near its middle. The return channel grew from 14.0 to
18.4 um, so the spine stands 4.4 um further east and the lane tables lie
about midway between a VDD and a VSS column. The bump sources were written
again for the new M7 straps.

Clock tree at the macros
------------------------

Every one of the 198 slow clock pins and every late port register sat on a
register leaf that also drove one or two macro clock pins, because the tree's
finishing step hung each macro pin on its nearest leaf. A macro clock pin
loads 25 fF, about as much as fifty flops, on a buffer sized for some twenty
registers. The scoreboard's release registers shared a leaf with the lane-0
register file, which put them 40.3 ps past the mean arrival at SS against the
37.0 ps window. Each of the 54 macro clock pins now has a BUFx6f of its own
just outside the macro halo, fed from the net that drives the nearest
register leaf.

Results
-------

::

  PASS  slack        36 of 36 items passed
  PASS  ir           drop/VDD: 2.481 % (at most 3), 15.6 mV at u_lane[0].u_index_lane.u_table.u_macro (78.582, 358.368)
                     drop/VSS: 2.7929 % (at most 3), 17.6 mV at u_lane[5].u_index_lane.u_table.u_macro (78.582, 189.504)
  PASS  clocks       port_skew/func/SS/clk: 0.025042 ns (at most 0.037035); 0 of 2460 port registers over
                     slew/func/TT: 30.21 ps (at most 60), u_expert_map.g_word[24].entries[29]$_SDFF_PP1_/CLK; 0 of 23593 pins over
  SIGNOFF PASS lazulite_edm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================== ================= =================
Figure                                 route-02          route-03
====================================== ================= =================
setup WNS func SS / TT / FF (ps)       +1.4 / +61.7 /    +3.9 / +64.0 /
                                       +92.4             +93.3
hold WNS func SS / TT / FF (ps)        +6.4 / +10.7 /    +11.2 / +8.9 /
                                       +4.7              +3.3
setup WNS shift SS (ps)                +466.0            +453.4
static drop VDD / VSS                  3.02% / 6.07%     2.48% / 2.79%
clock-pin slew at TT                   156 ps            30.2 ps
port skew func SS / TT / FF (ps)       40.3 / 26.1 /     25.0 / 16.8 /
                                       19.1              19.2
clock latency, register spread at SS   338 ps, 99 ps     470 ps, 37 ps
grid share M5 / M6 / M7                8.1 / 16.2 /      17.1 / 18.6 /
                                       21.7%             23.9%
router violations, DRC beyond stock    0, 0              0, 0
utilization                            69.8%             69.7%
power at SS, workload                  363 mW            366 mW
====================================== ================= =================

The own measurements (``make checks``) passed on the same layout: SLVT
8.5% of 104,799 logic cells, core 233.064 x 372.870 um at 1.600:1, all 16
chains shift with their inversions, and no control output is unknown after
reset on the netlist or the RTL. The figures of this run are recorded in
runs/signoff.csv, which the sign-off command wrote.

Not investigated: the mean clock latency at SS rose from 338 to 470 ps
between route-02 and this run, with most of the rise after the grid change
(the clock-tree change alone gave 336 ps). The tree of this run has 2,234
clock nets, with 733 BUFx4, against 1,871 nets and mostly BUFx6f in the
trial of the clock-tree change alone, and about the same clock wire length
per layer. Port budgets count from the mean
arrival, so the rise does not cost slack inside the block, but chip
integration sees it. The clock tree step inserts about 17,000 hold buffers
(scan shift paths and the macros' 50 ps hold), which is most of the growth
from 71,608 synthesized cells to 104,799 placed logic cells.

Rebuilt from a clean clone of main at commit c15ad35 (the layout built by the
continuous integration, then ``make signoff``): the route check, the GDS layer
check and the own measurements passed, and the sign-off gave SIGNOFF PASS with
29 checks, among them record, whose 20 figures lay within 2% of
runs/signoff.csv (42 minutes at -j 8).
