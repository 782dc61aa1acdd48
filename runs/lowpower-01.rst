lowpower-01: first layout of the power-recovered revision
==========================================================

``lazulite_edm_low_power`` is the release-1.3 copy of the 8-lane block with
every macro clock pin behind a clock gate of its own (``eco/low_power.patch``,
54 gates), laid out in the 8-lane block's outline, pins and bumps with
``BLOCK_POWER=low``. This run is its first layout and the whole sign-off of
that layout with ``--record`` (record-18). Every macro figure is an estimate,
because the macro views are typical only.

Flow
----

Synthesis gave 71,587 cells, of which 160 are clock gates (106 of the block
and the 54 macro gates). The clock tree script held back the 54 gates' clock
inputs instead of the macro pins, hung each on a tap buffer beside its macro
and sized it up to ``ICGx4_ASAP7_75t_SL``::

  [INFO FLW-0140] 54 macro clock pins held back from the tree, 54 of them behind gates of their own
  [INFO FLW-0143] mean clock arrival at 23599 clk registers 316.6 ps
  [INFO FLW-0146] 54 macro clock taps moved

Every tap moved once, because the first choice counts only the tap buffer's
45 ps and the gate adds about 25 ps more. The macro pins then arrived between
223 and 321 ps at SS against the registers' 306.6 ps (``make checks``), so
the leads are met only roughly, as in release 1.2.

Global route read +7.7 ps and no TNS, with 316 tracks over the adjusted
capacity on 313 gcell edges, all with free tracks (release 1.2: +4.4 ps, 68
edges). The tightest area, 110% of what detailed routing can fill, lies in
the middle region south of the lane tables, and 1.2% of the die is above
100%. Detailed routing closed in 46 s with no violation, and the timing ECO
left setup +6.8 ps and hold +6.1 ps in the flow's own extraction. The whole
flow from the floorplan to the GDS took 3 minutes at 8 threads, and the ECO
6.5 minutes.

Sign-off
--------

The whole sign-off with ``--record`` ran for 34 minutes at ``-j 8``::

  SIGNOFF PASS lazulite_edm_low_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=206.03 period_ns=0.7407 setup_slack_ns=0.007593 hold_slack_ns=0.005337 ...

Mutants caught 30 of 30 and 20 of 20 in control logic. One mutant, a clock
gate's test enable held at 0, was set aside by rule, and none survived. The
drop-in check (``make dropin-check``) passed: the hand-off LEF matches the
outline and all 2,681 pins of release 1.2's, and the 2,541 supply source
points are the 8-lane block's.

======================================= ================ ================
Figure                                  release-1.2      record-18
======================================= ================ ================
power at SS, workload                   362.1 mW         206.0 mW
macro clock pins                        196.3 mW         41.0 mW
macros, total (fixed figure 109.0 mW)   312.3 mW         157.0 mW
standard cells                          49.8 mW          49.0 mW
clock tree (buffers, gates)             12.07 mW         11.58 mW
setup WNS func SS, TT, FF               +14.2, +84.1,    +7.6, +76.5,
                                        +114.7 ps        +117.9 ps
hold WNS func SS, TT, FF                +7.7, +8.1,      +17.0, +10.7,
                                        +3.7 ps          +5.3 ps
shift setup at SS                       +484 ps          +552.2 ps
static drop VDD, VSS                    2.48%, 2.79%     1.57%, 2.10%
worst VDD, VSS                          lane tables of   return buffer
                                        the spine        bank 1 slice 0,
                                                         west row end
mean insertion at port registers (SS)   307 ps           307 ps
port skew, clock-pin slew at TT         26.4 ps, 30.7 ps 20.4 ps, 30.5 ps
grid share of M6, M7                    18.6%, 23.9%     18.6%, 23.9%
SLVT share                              4.5%             9.2%
hold buffers                            3,980            3,352
spare groups, farthest logic cell       89, 43.6 um      91, 40.6 um
cells synthesized, placed               71,608, 87,577   71,541, 87,788
design area                             59,123 um2       59,106 um2
router violations                       0                0
======================================= ================ ================

The power split (``make power-split`` on the run's report) agrees with the
estimate of run power-01 to the hundredth of a milliwatt: the gated clock
pins draw 40.98 mW (row staging 13.87, return buffer 24.65, scoreboard 1.05,
lane tables 1.31, index buffer and offset tables 0.05 each). The 54 gates
add 0.24 mW to the clock tree, and the tree's buffers draw 0.73 mW less.

The spine no longer sets the drop. The worst VDD pin is a return-buffer
macro in the south-west (9.9 mV), whose ring is accessed in 85% of the
workload's cycles, and the worst VSS node a row end at the west edge beside
the return buffer (13.2 mV, 2.10%). ``make drop-report`` splits the worst
macro paths by layer (VDD: M6 22%, M4 pins 20%, M7 15%). The south-east
corner, which the plan expected to be the next region, is not the worst.

Not checked in this run: the timer comparison, the path lists and the scan
timing, which the release run makes (release-1.8).
