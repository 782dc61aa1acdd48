2lane-01: first layout of the two-lane derivative
=================================================

The two-lane derivative was laid out by the scripts of the 8-lane block with
``make place final eco layout BLOCK_LANES=2 THREADS=6``, from the netlist of
``make 2lane-synth`` (55,448 cells, 40 macros) in the outline of the plan
(225.882 x 361.530 um core). Each layout took 5 to 6.5 minutes from the
floorplan through the timing ECO, with every setting of the 8-lane block.
Five layouts were made. They differ only in the place of the spine, and the
fifth is the derivative's layout. The layout picture is 2lane-01.png.

First layout
------------

At placement the global route left 221 tracks of overflow, 174 of them on M6,
where the same report gives 137 on the 8-lane placement. The tightest spot
reached 105% at the south-east corner, where the link pins of slice 0 enter,
and no part of the die was over capacity. The worst setup estimate was
-26.3 ps (-38.0 ps on the 8-lane placement), and the picture showed every unit
where the 8-lane block has it. Nothing was changed. The detailed route closed
in one call with no violation, and the timing ECO took one round. Sign-off's
timing groups passed, with setup +4.7 ps at SS and hold +5.0 ps at FF in both
modes, and so did placement, macros, grid, routing and power. The static drop
did not::

  FAIL  ir   drop/VDD: 3.6246 % (at most 3), 22.8 mV at u_lane[0].u_index_lane.u_table.u_macro (78.582, 346.992)

The floorplan script had placed the spine 18.4 um east of the return buffer,
as in the 8-lane block. The bump lattice is centred on the die, so on the
narrower die the VDD column lay 3.59 um further west, and the lane tables'
centre stood 13.5 um from it instead of 9.9 um. Each lane table is charged
8.9 mW, as at 8 lanes.

Spine against the bumps
-----------------------

Moving the spine in x trades one rail against the other. With the lane tables
at 9.9 um from the VDD column, as in the 8-lane block, VSS rose to 3.24%. The
top table's centre then lay 11.3 um under the VSS row at y = 357.9 um, whose
bumps the core edge cuts, where the 8-lane block has it 5.4 um under a row.
The spine now keeps both offsets from the lattice (run 5). On the 8-lane die
the rule gives the old place, and its placed and routed DEFs are unchanged.

===== ====================== ================ ========= ======== ======== ==============
Run   Spine (west edge, top) Lane tables to   Top table VDD      VSS      Setup after
                             VDD / VSS column under a            drop     the ECO (ps)
                                              VSS row
===== ====================== ================ ========= ======== ======== ==============
1     66.042, north edge     13.5 / 11.5 um   11.3 um   3.62%    2.76%    +4.3
2     62.478, north edge     9.9 / 15.1 um    11.3 um   2.70%    3.24%    +7.2
3     60.210, north edge     7.7 / 17.4 um    11.3 um   2.15%    3.41%    +2.9
4     62.478, lane tables    9.9 / 15.1 um    5.4 um    2.81%    2.94%    -24.7
      lowered alone
5     62.478, 319.344        9.9 / 15.1 um    5.4 um    2.84%    2.86%    +3.3
===== ====================== ================ ========= ======== ======== ==============

Setup after the ECO is its figure on wires extracted as sign-off extracts
them. Run 3 moved the spine by a whole period of the M7 pairs, so that two VSS
straps cross each lane table as in the 8-lane block. The straps made little
difference, and the distance to the VSS column decided.

Run 4 missed setup on two link paths that no later step could mend. Global
placement left the ``link_rx_credit`` flop at y = 326 um, 322 um from its pin
at the south end of the east edge, and the output path took 17.6 ps more than
its 260 ps. The ``link_rx_data`` inputs of slices 2 and 3 carried up to four
hold cells (170 ps at SS) from the clock tree stage, where the routed layout
left them 35 ps of hold slack at FF, and missed setup by 19 ps. In run 5 the
same flop lay at y = 127 um and the inputs met. The handshake flops are held
only to the 4 um strip of their edge, which spans its whole length, so their
distance from the pin is left to the placer in both blocks.

Results
-------

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           drop/VDD 2.84 %, drop/VSS 2.86 % (at most 3)
  figures: setup_slack_ns=0.003009 hold_slack_ns=0.006159

============================================ ================= =================
Figure                                       run 1             run 5
============================================ ================= =================
global route overflow, placement / grt stage 221 / 148 tracks  31 / 27 tracks
setup at placement (router's estimate)       -26.3 ps          -49.5 ps
router violations after detailed routing     0                 0
setup func SS / hold func FF (sign-off)      +4.7 / +5.0 ps    +3.0 / +6.2 ps
setup shift SS (sign-off)                    +453.8 ps         +456.7 ps
clock latency, skew (sign-off)               305 ps, 41 ps     297 ps, 42 ps
static drop VDD / VSS                        3.62% / 2.76%     2.84% / 2.86%
grid share M6 / M7                           18.6% / 24.0%     18.6% / 24.0%
SLVT share                                   10.7%             7.0%
spare groups (1% of the logic asks)          79 (63)           78 (63)
hold buffers                                 2,652             3,293
scan chains 0 to 14, chain 15                1,371 or 1,372,   1,371 or 1,372,
                                             87                87
design area after the ECO                    54,747 um2        54,719 um2
============================================ ================= =================

The timing ECO of run 5 took two rounds, from -7.6 ps setup and -5.0 ps hold
on the extracted wires to +3.3 ps and +6.2 ps. The final report of the flow,
which uses the router's own extraction, read -7.58 ps on the same layout, so
the route check of CI now reads the ECO's figure. Sign-off's power, placement,
macros, grid and routing checks passed on runs 1 and 5.

``make checks BLOCK_LANES=2`` passed on run 5: the SLVT share, utilization
and grid share above, the spare cells, the hold buffers, the shift through all
16 chains of the final netlist, the reset from unknown on that netlist and on
the derivative's RTL, and the clock arrival at every corner (the ``clk``
registers at 276.0 to 319.3 ps at SS, mean 294.0 ps).

Not run: a whole sign-off of the derivative, and so DRC, LVS, equivalence,
gate-level simulation, crossings and the goals with their bench figures. The
die area goal holds by the outline (84,219 um2 against 84,100 to 84,400).

Continuous integration
----------------------

``make ci`` with the derivative's flow and early sign-off took 24 minutes
49 seconds from a fresh clone (``bash .ci/run`` at 8 threads, 3.2 GB at most),
and every part passed. The derivative added about 9 minutes of it.

======================================================= =======
Part                                                    Minutes
======================================================= =======
function checks, the release-1.3 and two-lane benches   4.6
8-lane synthesis and flow through the timing ECO        6.6
two-lane synthesis and flow through the timing ECO      5.7
own measurements of the 8-lane layout                   0.5
early sign-off, 8-lane and two-lane                     4.4, 2.7
equivalence of the 8-lane layout netlist                0.3
======================================================= =======

At 8 threads the derivative's timing ECO gave the same figures as at 6
(+3.28 ps setup, +6.17 ps hold). ``make handoff BLOCK_LANES=2`` wrote and
read back every view of the derivative in 17 minutes.
