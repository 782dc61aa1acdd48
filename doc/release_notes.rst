Lazulite-EDM release notes
==========================

Release 2.0
-----------

Release 2.0 is revision 0x4C5A_0102 at every level. It mends two faults of
revision 0x4C5A_0101 and lays out every level afresh, since the RTL change
needs new layouts.

* A batch's parity was freed at its last release, although row fetch, the
  transmitter and ``layout_tx`` read that parity's base, row length and
  offset table until the batch's last flit. A link controller that returns
  every result right after the first layout flit could then have the
  batch's remaining rows read from new bases, sent with a new row length,
  or its layout overwritten by the next scan of the parity. The parity is
  now in flight, and its arm bit set, until the later of its last release
  and the issue of its last flit (``link_tx`` reports the batch end,
  ``router_in`` holds ``in_flight``, regs clears the arm bit at the same
  edge).
* A register write raised in the first two ``cfg_clk`` cycles of
  ``cfg_rst_n`` reached the core, before the port's own reset synchronizer
  acted, and took effect with no acknowledge. ``cfg_rst_n`` now gates the
  request to the core and ``cfg_ack`` and ``cfg_err`` directly.
* The ID register reads 0x4C5A_0102, so software can tell the repaired
  design from releases 1.3 to 1.9.

rtl/, tb/ and model/ now hold the function of the 8-lane block, and every
level is a plain copy of them (with ``eco/low_power.patch`` for the gated
levels). The metal-only change of release 1.3 is no longer built; its
patches and scripts stay in eco/release-1.3/ and tools/release-1.3/ and run
at commit 1d2ab4b. The testbench carries the early-result cases in its
``back_to_back`` run and register requests inside ``cfg_rst_n`` in its
``cfg_reset`` run; both fail on the RTL before the repair.

The flow changed where the new layouts showed faults (run repair-01): the
route and each ECO round clear the wires near violations that the router
leaves and route once more, the ECO gives a buffer to any input that a
repair left meeting logic, and the power-recovered revision's ECO trims
hold buffers in front of link inputs that are short of setup. The route
check that CI and ``make signoff`` run now also fails on negative hold, and
``make signoff`` and the release targets run the own measurements,
the scan shift and reset simulations included, on the layout that is
delivered at every level.

Every level gave SIGNOFF PASS in the working build (records 20 to 24). The
power-recovered revision meets its release aim of +3.9 ps of setup at SS
with +7.4 ps (record-24) through the ECO's hold-buffer trim, which runs
through the inverters in front of the link input registers and tries each
cell's SLVT twin before a smaller hold size (run repair-02). The 8-lane
block and the power-recovered revision were rebuilt and signed off with the
release bars from a clean clone, and their hand-off views were written and
read back (release-2.0). The power-recovered revision's timer comparison
reads setup 1.07 ps apart, over its bound of 1 ps, which signoff/pending
lists. The two-lane, speed-grade and wide-memory levels gave SIGNOFF PASS
with the release bars on the layouts of records 21 to 23, and their hand-off
views were written and read back and their timer comparisons passed
(release-2.0b).

Release 1.9
-----------

Release 1.9 adds the wide-memory derivative of the power-recovered revision,
``lazulite_edm_wide_sram``. Its row staging is built from eight and its
return buffer from four 256x256 macros (``fakeram7_256x256``), in place of
sixteen and eight 256x128 macros, so it holds 34 macros with 42 gated macro
clock pins, against 46 and 54. Its function, registers (the ID register
reads 0x4C5A_0101), ports, clocks and scan chains are the revision's, and it
keeps the outline, every pin and the bump lattice of the released block, so
it drops into its place in the chip, which takes only the new cell name.

Its power at SS in the workload is 172.8 mW, against 206.0 mW for release
1.8 and the goal of at most 190 mW (estimates, the macro views being typical
only). Setup at SS is +5.2 ps, hold at FF +5.4 ps, and the static drop is
1.09% on VDD and 1.48% on VSS, against 1.57% and 2.10%. The release run
(runs/release-1.9.rst) rebuilt it from an empty build folder in a clean clone
of commit c4eae74 with ``make release-wide-sram``. It gave SIGNOFF PASS with
the release bars, so the derivative is signed off, rebuilt the layout of
record-19 byte for byte (md5 3f45f0d7), wrote and read back the hand-off
views, and passed the drop-in check, the path lists, the scan timing and the
timer comparison (0.35 ps at SS, 0.41 ps at FF).
The picture by unit is runs/release-1.9.png.

Where the saving comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 33.2 mW saved, 12.0 mW is the limits' fixed macro figure (twelve
256x256 macros at 5.0 mW in place of twenty-four 256x128 macros at 3.0 mW),
19.3 mW the gated clock pins of row staging and the return buffer, which now
clock two pins per access instead of four, and 1.55 mW the leakage of twelve
fewer macros. The kit's 256x256 view charges the 256x128's 1.345 pJ a clock
edge and 128.9 uW of leakage for twice the bits, so the last two savings rest
on the views. A memory whose energy grew with its width would give back
about 20.8 mW, and the block would read about 193.7 mW (scaled, not
measured). The macros' other pins draw 1.2 mW more (2.3 mW against
1.1 mW), which was not traced further, and the standard cells 1.6 mW less (47.4 mW with the clock tree), with 4,872 SLVT cells given
back to LVT.

What changed
~~~~~~~~~~~~

* ``BLOCK_SRAM=wide`` selects the derivative, with its own top, build
  folder, sign-off configuration (its locked limits, the 8-lane block's
  supply sources and floors) and release target, also under ``make
  release``. Its file list takes rtl/wide_sram/ (row staging, return buffer
  and the 256x256 wrapper with its clock gate) in place of the revision's
  two units and 256x128 wrapper, and sim/macros has a model of the 256x256
  macro.
* The floorplan puts the return buffer in one column facing the middle and
  the staging in two columns facing each other across one 28 um channel,
  with the index buffer abutting the west column. The pins keep release
  1.2's places.
* The clock tree script chooses each gated macro's tap with the gate's
  delay and moves it up to three times, which narrowed the gated macro
  clock arrivals at SS from 223 to 321 ps to 256 to 320 ps.
* The timing ECO gives SLVT cells back to LVT where their paths keep 20 ps
  of setup slack, and repairs hold again while it stays under 4 ps. The
  SLVT share is 3.6%, against 9.2% in release 1.8, whose SLVT cells run
  vt-01 traced to the repair at global route beside the expert map.
* Placement density 0.52 and spare groups of at most 1,000 logic cells, for
  the level alone (run wide-01).
* ``make read-data-check``, ``make wrapper-proof`` and ``make
  read-data-fault`` run on the level, the wrapper proof adds a bank of two
  256x256 wrappers against a bank of four 256x128 wrappers, and ``make
  equiv-wide-sram-rtl`` shows the level's RTL identical to the revision's
  outside row staging, the return buffer and the wrappers (identical
  elaborated netlists, not a proof).
* CI lays out the derivative instead of the revision, whose layout is left
  to ``make release-low-power``, as the speed grade's is to ``make
  release-1500mhz``.
* The README is cut to about 8,000 characters. The make targets and the
  full list of weaknesses moved to the integration notes.

The routed layouts of releases 1.2, 1.3, 1.5, 1.7 and 1.8 rebuild byte for
byte in a clean clone of 18175a4 (md5 b918f15c, 910c2ad4, 7b6ae760,
ff27c9fb, 816677ef), and the 8-lane netlist is proved equal to the RTL
frozen at d1f9f61. The later flow changes act only under ``BLOCK_SRAM=wide``.

Release 1.8
-----------

Release 1.8 adds the power-recovered revision of the 8-lane block,
``lazulite_edm_low_power``, for the block's next full-mask revision. It has
the function of revision 0x4C5A_0101 at 1.35 GHz, and every macro clock pin
is driven by a clock gate of its own, enabled by the macro's access enable,
so a macro sees a clock edge only in a cycle in which it is read or written.
The gates stand in the four SRAM wrappers (``eco/low_power.patch``), beside
their macros on the macro clock taps, with the clock leads of release 1.2
kept. The revision keeps the outline, every pin and the bump lattice of the
released block, so it drops into its place in the chip, which takes only the
new cell name.

Its power at SS in the workload is 206.0 mW, against 362.1 mW for release
1.2 and the goal of at most 250 mW (estimates, the macro views being typical
only). Setup at SS is +7.6 ps, hold at FF +5.3 ps, and the static drop is
1.57% on VDD and 2.10% on VSS, against 2.48% and 2.79%. The release run
(runs/release-1.8.rst) rebuilt it from an empty build folder in a clean
clone of commit 13fba8b with ``make release-low-power``. It gave SIGNOFF
PASS with the release bars, so the revision is signed off, rebuilt the
layout of record-18 byte for byte (md5 816677ef), wrote and read back the
hand-off views, and passed the drop-in check, the path lists, the scan
timing and the timer comparison (0.85 ps at SS, 0.76 ps at FF). The picture
by unit is runs/release-1.8.png.

Where the saving comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 156.1 mW saved, 155.3 mW (99.5%) is the clock-pin charge of the
macros in cycles without an access: the platform's macro views charge
1.345 pJ on every edge of every clock pin whatever the enable, 3.63 mW a pin
at 1.35 GHz. A memory that gates its own clock inside, as most compiled
memories do, would not draw that charge, and on such memories the revision
would save well under 1 mW. The rest of the change is the clock tree's
(0.7 mW less in its buffers, 0.24 mW more in the 54 gates) and the cells'
(run power-01 and run lowpower-01). The fixed macro figure of the limits,
109.0 mW, is charged to every macro whatever its activity and is unchanged.

The same gates would lower the other derived levels by the same mechanism,
but they are not applied to them. The speed grade's pins draw 4.04 mW each
at 1.5 GHz, so at the workload's duties it would fall by about 173 mW, from
403.3 mW to about 231 mW. The two-lane derivative has two lane tables
instead of eight, each busier, and would fall by about 110 mW, from
305.6 mW to about 195 mW. Both figures are scaled from run lowpower-01 and
were not measured.

What changed
~~~~~~~~~~~~

* ``BLOCK_POWER=low`` selects the revision, with its own top, build folder,
  sign-off configuration (its locked limits, the 8-lane block's supply
  sources and floors) and release target, also under ``make release``.
* The clock tree script holds back a macro gate's clock input in place of
  the macro pin, hangs it on the macro's tap after the tree is built, places
  it between the tap and the macro and sizes it up to an SLVT ICGx4. The
  other configurations take the same path as before, and the routed layouts
  of releases 1.2, 1.3, 1.5 and 1.7 rebuild byte for byte (md5 b918f15c,
  910c2ad4, 7b6ae760, ff27c9fb), with the 8-lane netlist proved equal to the
  RTL frozen at d1f9f61.
* ``make dropin-check`` holds the revision's hand-off LEF to the outline and
  pins of release 1.2 and its supply sources to the 8-lane block's.
* ``make read-data-check`` binds assertions to every unit's capture of macro
  read data, which must follow an enabled read of that macro, ``make
  wrapper-proof`` proves each gated wrapper against its ungated form, and
  ``make equiv-low-power-rtl`` shows the revision's RTL identical to revision
  0x4C5A_0101 outside the wrappers. Each has a target that shows it failing
  on a changed copy.
* ``make power-split`` and ``make enable-duty`` split sign-off's power by
  macro group and unit and measure each macro's enable duty in the workload.
* CI runs the revision's function checks, layout, early sign-off, drop-in
  check, assertions and proofs, and leaves the speed grade's layout to
  ``make release-1500mhz``.

Release 1.7
-----------

Release 1.7 signs off the 1.5 GHz speed grade. Its VSS drop, 3.16% in
release 1.6, was traced to the M6 run from the spine to the first VSS M7
strap inside a bump's landing window, which held 64% of the drop at lane 5's
table (run drop-01). The grade now carries one more VSS strap on M7 at the
west edge of that window over the spine's height, and its VSS drop is 2.89%
at a row end in the south-east corner, with lane 5's table at 2.77%. VDD is
2.68%. The bump lattice, the pins and the outline are unchanged.

The release run (runs/release-1.7.rst) rebuilt the grade from an empty build
folder in a clean clone of commit e462a6b with ``make release-1500mhz``.
It gave SIGNOFF PASS with the release bars, so the grade is signed off, and
the routed DEF is byte-identical to that of record-17. Setup at SS is
+4.2 ps (Fmax 1.509 GHz), hold at FF +3.8 ps, power 403.3 mW. The hand-off
views were written and read back, and the picture by unit is
runs/release-1.7.png. The timer comparison missed its 1 ps bound on one
input (1.38 ps, the router's timer the more pessimistic), which stands in
signoff/pending. The 8-lane configurations and the derivative are those of
releases 1.4 and 1.5, rebuilt byte for byte.

What changed
~~~~~~~~~~~~

* The speed grade's floorplan adds the VSS strap on M7 after the grid
  (flow/pdn_spine.tcl), joined to every M6 VSS strap that it crosses, and
  its supply source list is written from the new layout. M5 and M6 are
  unchanged along the lane tables' pin edge. The 8-lane block and the
  derivative take no such strap, and their routed layouts rebuild byte for
  byte.
* ``make drop-report`` splits each rail's worst macro drop by layer along its
  path to the bumps, from sign-off's current and voltage tables, and draws
  drop maps of both rails with the supply sources.
* The bump script takes an offset of the lattice from the die centre
  (``--offset``), which run drop-01 used to try other bump phases on one
  layout. No configuration uses it.
* The grade's die goal moved from its configuration into its locked limits.
* The worst VSS pins of the 8-lane block (2.79%) and the derivative (2.86%)
  also lie at the lane tables, with the tables placed against the bump
  lattice as in the grade, so the strap would likely lower their drop too.
  This was not measured, and neither takes it, since both are signed off as
  released.

Release 1.6
-----------

Release 1.6 adds the 1.5 GHz speed grade, ``lazulite_edm_1500mhz``: the
8-lane block with the function of revision 0x4C5A_0101 at 666.7 ps, laid out
in its own outline by the scripts of the 8-lane block (``BLOCK_MHZ=1500``)
against its own locked limits. Its plan, with the path classes of the
released layout retimed at 666.7 ps, the power and the drop, is in the
specification (1.5 GHz speed grade) and was reviewed (design review, 1.5 GHz
speed grade). Its first layouts are in run grade-01.

The release run (runs/release-1.6.rst) rebuilt the grade from an empty build
folder in a clean clone of commit a8de487 with ``make release-1500mhz``. It
passed every sign-off check but the static drop: VSS drops 3.16% against
3%, a miss listed in signoff/pending after the plan's two grid levers failed
in the grade's layouts. With the release bars the verdict is SIGNOFF FAIL,
so the grade is not signed off. Setup at SS is +3.9 ps (Fmax 1.509 GHz),
hold at FF +6.0 ps, power 402.6 mW. Its hand-off views were written and read
back under its own name, and the picture by unit is runs/release-1.6.png.
The 8-lane configurations and the derivative are those of releases 1.4 and
1.5, rebuilt byte for byte.

What changed
~~~~~~~~~~~~

* ``make grade-src BLOCK_MHZ=1500`` copies the frozen RTL, bench and model
  under build/1500mhz, applies the patches of release 1.3 and names the top
  ``lazulite_edm_1500mhz``. Its design.json runs the bench at 0.6667 ns.
* The constraints read the core clock (``CORE_CLOCK_MHZ``) and the core port
  budgets (``LINK_BUDGET_PS``, ``AXI_BUDGET_PS``, ``STREAM_BUDGET_PS``) of
  the configuration, which the Makefile exports and each sign-off
  configuration names. The period, the setup uncertainty (3% rounded up to a
  tenth of a picosecond), the register-port crossing bound and the ``rst_n``
  bound are derived from the clock. The 1.35 GHz constraints write out
  exactly as before.
* The grade's outline (238.734 x 379.35 um die) comes from its first
  synthesis by the rule of the other outlines and is held by a die goal of
  90,400 to 90,700 um2. It is 1.1% larger than the 8-lane block's, so the
  grade does not drop into the chip floorplan in its place (integration
  notes, 1.5 GHz speed grade).
* Where the lane tables' pin edge would fall under a pair of core M5 straps,
  the spine moves west to the first place that keeps the 8-lane block's
  distance to the M5 tracks and at least 1 um of M5 before the next pair. A
  spine that stops less than a channel short of the north edge stands flush
  with it. Both rules leave the 8-lane and two-lane spines where they were.
* The grade is placed at a density of 0.52, since at 0.55 the expert map
  overfilled the global route.
* The timing ECO repairs slew, capacitance and fanout in each round where a
  limit is missed, and leaves a layout that meets them as it was.
* ``make path-classes`` gives the worst setup slack, failing endpoints and
  total negative slack of each path class on sign-off's parasitics.
* ``make signoff`` and ``make release`` cover the grade, with
  ``signoff-1500mhz`` and ``release-1500mhz`` for it alone. CI adds its lock,
  design and bench checks, its flow through routing and the timing ECO beside
  the derivative's, its floorplan check and its early sign-off.
* The README is short, and the release history is in these notes.

Release 1.5
-----------

Release 1.5 adds the first derivative, ``lazulite_edm_2lane``: the block at
two lanes with the function of revision 0x4C5A_0101, laid out in its own
outline by the scripts of the 8-lane block (``BLOCK_LANES=2``) and signed off
at the same targets. The release run (runs/release-1.5.rst) rebuilt it from
an empty build folder in a clean clone of commit d61776a with ``make
release-2lane``, and the sign-off command gave SIGNOFF PASS with the release
bars and the derivative's own locked limits. Its figures were recorded first
by a whole sign-off of their own (record-15). Its hand-off views were written
and read back in the release run, and they are named after the derivative so
that one chip database holds both blocks (integration notes, Two-lane
derivative). The picture of its layout by unit is runs/release-1.5.png. The
8-lane configurations are those of release 1.4.

What changed
~~~~~~~~~~~~

* ``make 2lane-src`` copies the frozen RTL, bench and model under
  build/2lane, applies the patches of release 1.3, sets ``NUM_LANES`` to 2
  and names the top ``lazulite_edm_2lane``. Its bench is the patched bench at
  two lanes, and ``CONFIGURATION`` reads 0x0000_4002.
* ``BLOCK_LANES=2`` selects the derivative's top, build folder and outline
  for every layout target. The outline (230.202 x 365.85 um die, 1.601:1 at
  62.95% starting utilization of its first synthesis) is derived in the
  specification and held by a die-area goal in
  signoff/lazulite_edm_2lane.toml and by the floorplan check. Every other
  figure is queried: the lane tables are found as two to eight, the macro
  count comes from the netlist, the chains and spares follow the placement.
* The spine of macros is placed against the bump lattice, so that the lane
  tables stand where they stand in the 8-lane block relative to the VDD
  column and the VSS row. Held to the north edge as before, the derivative
  dropped 3.62% on VDD (run 2lane-01). The 8-lane placement is unchanged.
* The route check reads the slack of the timing ECO's extraction, which is
  the sign-off's. The final report's own extraction read the derivative's
  link inputs 10.9 ps worse than sign-off.
* The derivative's hand-off GDS names the router's via cells after the
  block, since three of them had the names of different shapes in the
  8-lane GDS.
* ``make signoff`` and ``make release`` cover all three configurations, with
  ``signoff-base``, ``signoff-eco1``, ``signoff-2lane``, ``release-8lane`` and
  ``release-2lane`` for one at a time. CI adds the derivative's lock, design
  and bench checks, its flow through routing and the timing ECO, its
  floorplan check and its early sign-off.

Figures of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

The README gives the derivative's timing, clock, drop, grid share, SLVT share,
die and cell count. Its other figures are from run release-1.5 unless another
run is named, and the bench figures come from the sign-off's bench check on
the RTL.

============================== ========================= =========================================
Target                         Specification             Measured
============================== ========================= =========================================
scan paths                     every shift path timed    SI setup and hold checks on every scan
                               at SS and FF              flop, every scan port timed (``make
                                                         scan-timing BLOCK_LANES=2``)
outline                        1.6:1 at 63% of its own   225.882 x 361.530 um core (1.601:1),
                               first synthesis           62.95% starting, 67.0% final
count pass, transmit, receive  at least 250 tokens, 990  250, 1000, 1000 (bench)
                               and 990 beats per kcycle
first-address latency          at most 280 cycles        278 (bench)
hold buffers                   at most 6,000             3,293: 79 scan input, 2,920 flop D,
                                                         132 SRAM, 162 behind inputs
spare cells                    1% of the logic, each     78 groups, 858 cells with ties, each kind
                               kind within 55 um         within 39.1 um
timer agreement                within 1 ps               setup 0.27 ps, hold 0.01 ps apart
                                                         (``make timer-correlation
                                                         BLOCK_LANES=2`` on the DEF of
                                                         release-1.5, in the build of record-15)
size against the 8-lane block  about 40% smaller         cells -22.5% synthesized, -20.4% placed,
                               (statement of work)       cell area -18.1%, macro area -3.9%, die
                                                         -5.9%, power 305.6 mW or -15.6%
                                                         (release-1.5 against release-1.4,
                                                         specification, Size)
============================== ========================= =========================================

Power at SS in the workload is 305.6 mW for the derivative (release-1.5) and
362.1 mW for the 8-lane block (release-1.2), most of it the macros' (312 mW of
363 mW in run route-01). The macro views are typical only, so power, drop and
every path through a macro are estimates. Sign-off charges each macro its
Liberty power plus the fixed power of the specification, so the drop was
judged at more macro power than the specification states (a lane table at
about 8.9 mW against 1.5 mW).

Known weaknesses of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The derivative's setup at SS is +3.0 ps and its drop 2.86% on VSS, so its
  margins are smaller than the 8-lane block's.
* Its size is about a fifth smaller in logic and 6% in die, against the 40%
  that the statement of work expects (specification, Size).
* The ``link_rx_credit`` flop is placed by the placer anywhere along its
  edge, and one trial layout missed setup on it by 17.6 ps (run 2lane-01).
* CI proves only the 8-lane netlist equal to its RTL; the derivative's
  netlist is proved equal to its synthesis by the sign-off's equivalence
  check in the release run.
* The expert map of the derivative was placed in the south of the middle
  region, not under the router pins as in the 8-lane block; timing met.


Release 1.4
-----------

Release 1.4 keeps the layouts of releases 1.2 and 1.3 and times every scan
path of the shift mode in the project's own timing sessions. The release run
(runs/release-1.4.rst) rebuilt both layouts from an empty build folder in a
clean clone of commit 8da5a30 with ``make release-8lane``, and the sign-off
command gave SIGNOFF PASS with the release bars for both configurations. Both
routed DEFs are byte-identical to those of release 1.3.

What changed
~~~~~~~~~~~~

* The shift constraints hold ``scan_en`` at 1 on the SE pins of the scan
  flops instead of on the port. With the port held, the clock gates passed
  no rising edge in OpenSTA, so 10,844 registers had no clock in the
  project's shift-mode sessions, and the SI pins of 10,891 scan flops and
  nine scan ports had no check. ``scan_en`` now takes the tester's budget of
  the shift mode, and its path into the 106 clock gates is timed
  (run shift-01). The sign-off command timed these registers before as well;
  of its figures only ``timed_endpoints`` moved (+106), and the record was
  renewed by runs of its own.
* ``make scan-timing`` reports, in both modes at SS and FF, the register
  clock pins without a rising clock, and in the shift mode the SI pins with a
  setup and a hold check against the scan flops (23,682, spares included)
  and the slack of every scan port. It fails on any gap or negative slack,
  and ``make release`` runs it on both layouts.
* The hand-off read-back fails on a port that a timing model times and the
  layout does not, unless a list names it with a reason. The shift-mode
  models now have ``scan_en`` arcs into ``clk``.
* The worst-path list is timed in OpenROAD, as at sign-off, and ``make
  paths`` holds its worst path into registers and into outputs within
  0.5 ps of the sign-off report. The list of release 1.2 read hold 1.1 ps
  worse than sign-off because its sessions left the router's joint-input
  timing on. The list now includes the scan ports.
* No shift path missed, so no metal change (eco-02) was made.

Checks of release 1.4
~~~~~~~~~~~~~~~~~~~~~

============================================ ===================================
Check                                        Result in run release-1.4
============================================ ===================================
sign-off of release 1.2, release bars        SIGNOFF PASS, 29 checks, none open
sign-off of release 1.3, release bars        SIGNOFF PASS, 30 checks, none open
scan timing of both layouts, SS and FF       every register clocked, SI checks
                                             on 23,682 of 23,682 scan flops,
                                             worst SI hold +6.1 ps at FF
hand-off views of both layouts, read back    every view passes, no port untimed
worst paths against the sign-off report      within 0.5 ps on both layouts
============================================ ===================================

Known weaknesses of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The shift-mode hand-off constraints carry one case analysis for each of
  the 23,682 scan flops' SE pins, since the timer cannot hold the enable on
  the port without losing the gated clocks.
* The router's timer reads outputs timed from a reference register 17 to
  38 ps worse than OpenROAD, so the handed-over path list is timed in
  OpenROAD alone.
* Otherwise as release 1.3.

Release 1.3
-----------

Release 1.3 is revision 0x4C5A_0101. A ``link_tx_credit`` that would raise
the transmit credit count above ``LINK_TX_DEPTH`` is ignored and sets the
sticky bit ``ERROR[6]``, and ID reads 0x4C5A_0101 (doc/interface.rst gives
which statement holds for which revision). It is made as a metal-only change
on the routed layout of release 1.2, whose base layers it keeps. The release
run (runs/release-1.3.rst) rebuilt release 1.2 and the change from an empty
build folder in a clean clone of commit 4a45ade with ``make release``, and
the sign-off command gave SIGNOFF PASS with the release bars for both
configurations, and the hand-off views of both layouts were written and read
back. Release 1.2 rebuilds from commit edb9a55, release 1.1 from 05db567 and
release 1.0 from 4ad63b1. The timing of the change is that of release 1.2
(setup +14.2 ps at SS, hold +3.7 ps at FF in run release-1.3).

The picture of release 1.3 (runs/release-1.3.png) shows the logic cells by
unit, the macro groups, the spare groups (black marks), the spares taken
(blue) and the new and rerouted nets (red, orange).

What changed
~~~~~~~~~~~~

* The RTL in rtl/ and the flow of release 1.2 are unchanged. The change is
  a patch on the RTL (eco/rtl.patch: the credit count in ``link_tx``, a
  registered excess-credit report, the flag and the ID in ``regs``) and a
  patch on the testbench and reference model (eco/bench.patch), which make
  applies to copies under build/eco. The patched bench adds an excess-credit
  phase to the ``errors`` run, at rest and in mid-traffic, and checks the
  flag, its clearing, the count, that the link model never holds more than
  64 flits, FIRST_ERROR, DROP_COUNT and the ID. It fails on the frozen RTL
  and passes on the patched RTL and on the final netlist.
* ``make eco-layout`` synthesizes the patched RTL, finds the logic that
  changed by random simulation of both netlists from the same register
  values, maps it onto the spare cell types and wires 43 spares (two spare
  flops, nine BUFx2 repeaters) with 90 nets routed on M1 to M5. No cell is
  added, removed, moved or resized, and M6, M7 and V6 are unchanged
  (run eco-01).
* signoff/lazulite_edm_eco1.toml signs the change off with the same locked
  limits, the patched bench and synthesis, a [frozen] table whose start is
  the layout of release 1.2, and goals for the cell counts and the timing
  floors. ``make signoff`` and ``make release`` run both configurations, and
  CI runs the lock, design and bench checks of the second.

Checks of release 1.3
~~~~~~~~~~~~~~~~~~~~~

============================================ ===================================
Check                                        Result in run release-1.3
============================================ ===================================
sign-off of release 1.2, release bars        SIGNOFF PASS, 29 checks, none open
sign-off of the change, release bars         SIGNOFF PASS, 30 checks, none open;
                                             frozen 9 of 9, goals 12 of 12,
                                             record 20 of 20
patched bench on the patched RTL and on the  pass (bench 16 of 16, gatesim 24
final netlist                                of 24)
final netlist against the patched synthesis  equivalent (equiv 6 of 6)
[frozen] figures                             cells added, removed, resized and
                                             moved 0; nets rerouted 90
hand-off views of the change, read back      every view passes
============================================ ===================================

Known weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup in the shift mode at SS fell from +484 to +272 ps, on the register
  port's address into the read data of ``ERROR``. It is far from the limit.
* One new net crosses above the scoreboard column at y = 375.9 um, just
  under the die edge, so a later change cannot cross there.
* The choice of spares was tuned on this one change and its start layout.
  Another start needs ``make eco-layout`` and the sign-off again.
* The unit testbenches of ``link_tx`` and ``regs`` under tests/units are
  not run on the patched RTL.
* Otherwise as release 1.2.


Release 1.2
-----------

Release 1.2 keeps the function, RTL, outline, power grid and every limit of
release 1.1 and adds spare cells to the base layers, so that a later fix can
be made in the metal layers alone. The release run (runs/release-1.2.rst)
rebuilt it from an empty build folder in a clean clone of commit edb9a55
with ``make release``, and the sign-off command gave SIGNOFF PASS with the
release bars (29 checks passed, none open). The run record also lists the
worst paths of each group. Its figures were recorded in runs/signoff.csv by a
whole sign-off run of their own beforehand (record-12 on commit ee12299),
because the command does not record in a release run. Release 1.1 rebuilds from commit 05db567 and release 1.0 from
4ad63b1.

What changed
~~~~~~~~~~~~

* 89 groups of spare cells (979 cells with their tie cells, 111.6 um2) are
  placed by ``flow/spares.tcl`` before the clock tree is built, so the tree
  clocks the spare flops. Each group holds a NAND2, a NOR2, an AOI22, an
  OAI22, an XOR2, a BUFx2, two inverters and a scan flop, with a tie-high and
  a tie-low cell that hold every input. The spare flops are on the ``clk``
  scan chains (1,573 flops a chain). Every logic cell lies within 43.6 um of
  a spare of each kind, against the plan's bound of 55 um, and ``make
  checks`` holds the layout to the plan. The specification derives the plan
  (section "Spare cells"), and the integration notes say how a metal-only fix
  takes a spare.
* The timing ECO times on parasitics that OpenROAD extracts with the
  sign-off's settings. The router's own extraction read 9.9% more
  capacitance than sign-off and the worst hold about 4 ps better (run
  extraction-01), which the 13 ps hold margin of release 1.1 covered. The
  margins are now 3 ps (setup) and 6 ps (hold), and the ECO repairs in rounds
  until the extracted result has at least 1 ps of setup and hold. It added
  161 hold buffers, against 1,172 in release 1.1.
* The expert map's OA332 cells are placed with one free site on each side.
  At the release floorplan the global route overflow fell from 383 to 76
  tracks, and detailed routing closes in one call of the router, which the
  route stage now demands (run route-05).
* Timing models of the shift mode at SS and FF are handed off beside the
  functional ones, and every model is read back against the layout's timing
  at its mode and corner (port slacks within 1 ps).
* The release aims stand in the sign-off configuration as goals: setup at SS
  and hold at FF no worse than release 1.0, and a mean clock insertion of at
  most 350 ps.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================== ================ ================
Figure                                Release 1.1      Release 1.2
===================================== ================ ================
setup WNS, func, SS / TT / FF (ps)    +7.2 / +79.3 /   +14.2 / +84.1 /
                                      +108.6           +114.7
hold WNS, func, SS / TT / FF (ps)     +23.4 / +17.3 /  +7.7 / +8.1 /
                                      +6.0             +3.7
hold buffers                          4,012            3,980
mean ``clk`` arrival at the port      309 / 239 / 202  307 / 242 / 209
registers, SS / TT / FF (ps)
port register skew (ps)               21.5             26.4
clock-pin slew at TT (ps)             29.7             30.7
placed cells, spares included         88,716           87,577
spare cells with ties, area           none             979, 111.6 um2
cell area (um2)                       14,987           14,986
utilization                           68.0%            68.0%
SLVT share of the cells               9.0%             4.5%
power at SS in the workload (mW)      363.5            362.1
clock tree power (mW)                 13.04            12.07
static drop, VDD / VSS                2.48% / 2.80%    2.48% / 2.79%
wire length (mm)                      1,456            1,387
===================================== ================ ================

The figures of release 1.2 are those of its release run and of the sign-off
run that recorded them, which read the same layout.

Checks of release 1.2
~~~~~~~~~~~~~~~~~~~~~

============================================ ===================================
Check                                        Result in run release-1.2
============================================ ===================================
sign-off, every check, release bars          SIGNOFF PASS, 29 checks, none open;
                                             goals 9 of 9, record 20 of 20
own measurements (``make checks``)           8 of 8 pass, among them 3,980 hold
                                             buffers and the spare plan
router violations and slack (route check)    pass, one router call
no shape above M7 in the GDS                 pass
hand-off views read back                     every view passes; the five timing
                                             models within 0.71 ps of the
                                             layout's port slacks
router's timer against sign-off's            setup at SS within 0.51 ps, hold
(``make timer-correlation``)                 at FF within 0.30 ps
8-lane netlist against the frozen RTL        equivalent (exit 0)
============================================ ===================================

Known weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Hold at FF is +3.7 ps, 0.4 ps above the floor of release 1.0. The ECO's hold
  repair stopped short of its 6 ps margin, as it did in release 1.1.
* The spare gates are x1 cells. A fix whose logic lies far from the nearest
  group needs the spare buffers as repeaters.
* For outputs whose budgets count from a reference register the router's
  timer reads 20 to 40 ps more pessimistically than sign-off, as in release
  1.1. The ECO and the hand-off views now extract with OpenROAD, since the
  router's extraction was seen to differ.
* Under the shift constraints, OpenSTA times nothing at 1,094 ports whose
  registers are clocked through a clock gate whose test enable ``scan_en``
  holds open (such as ``scan_in[13]`` and ``link_tx_data``). The hand-off
  read-back reports them as notes. They are timed in the functional mode.
* Every figure that passes through an SRAM rests on typical-only macro views
  and is an estimate, and the SPEF corners are one extraction. The VSS drop
  margin is 0.21%. Three mutants are left as equivalent, and the bench holds
  the design's assertions off for the first four clock edges. Lane counts
  other than 8 are not laid out. The lane tables' pin edge is the slowest
  place for the router (run route-05).

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

Nothing is open on the sign-off's pending list (signoff/pending is empty).

Release 1.1
-----------

Release 1.1 keeps the function, RTL, outline, power grid and every limit of
release 1.0 and changes the clock tree and the hold repair. The release run
(runs/release-1.1.rst) rebuilt it from an empty build folder in a clean clone
of commit 05db567 with ``make release``, and the sign-off command gave
SIGNOFF PASS with the release bars (29 checks passed, none open).
Release 1.0 still rebuilds from its own commit, 4ad63b1.

What changed
~~~~~~~~~~~~

* The clock tree is built of one family of SLVT buffers (BUFx4f to BUFx16f).
  The mean clock arrival at the ``clk`` registers at SS, as sign-off reports
  it, fell from 470 to 309 ps (runs cts-01 and release-1.1).
* Each macro group's clock leads the registers by an amount chosen from its
  setup slacks into and out of the macros (integration notes, Clock tree).
* The scan chains are stitched again after the clock tree, in the tree's
  order, and are shifted through in simulation on the final netlist.
* The router's timer times the inputs of one gate apart, as sign-off does,
  and agrees with it within 1 ps on the worst setup and hold of the layout
  (run timer-correlation, ``make timer-correlation``, also run by ``make
  release``). The hand-off timing models are written with that setting, and
  their session reads the parasitics before the constraints.
* Hold is repaired apart from setup, with the kit's hold-delay cells, only
  at the ends that miss, with a 4 ps margin in the clock-tree and
  global-route stages and 13 ps in the ECO. The layout holds 4,012 hold
  buffers, against 20,022 in release 1.0 (run hold-01), counted by ``make
  checks``.
* The route stage calls the router a second time where the first call left
  violations.

Figures against release 1.0 are in runs/release-1.1.rst.

Checks of release 1.1
~~~~~~~~~~~~~~~~~~~~~

============================================ ===================================
Check                                        Result in run release-1.1
============================================ ===================================
sign-off, every check, release bars          SIGNOFF PASS, 29 checks, none open;
                                             figures within 2% of
                                             runs/signoff.csv (route-04)
own measurements (``make checks``)           7 of 7 pass, among them 4,012 hold
                                             buffers against at most 6,000
router violations and slack (route check)    pass
no shape above M7 in the GDS                 pass
hand-off views read back                     every view passes; the six
                                             constraint files within 0.0010 ps
router's timer against sign-off's            setup at SS within 0.41 ps, hold
(``make timer-correlation``)                 at FF within 0.02 ps
8-lane netlist against the frozen RTL        equivalent (exit 0)
============================================ ===================================

The views are checked as in release 1.0 (below). The timing models are now
written with the router's timer set as sign-off's, and their session reads
the parasitics before the constraints, so that the reference register of the
port budgets is picked on the routed tree.

Known weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup margin at SS is +7.2 ps (func), on the link receive inputs, and hold
  at FF +6.0 ps. Inside the block the worst register path has 33.4 ps.
* The ECO extracts the layout for itself and reads the worst hold about 6 ps
  better than sign-off, so it keeps a 13 ps hold margin, which added 1,172 of
  the 4,012 hold buffers.
* For outputs whose budgets count from a reference register, the router's
  timer reads 20 to 40 ps more pessimistically than sign-off. It is the
  router's own behaviour, which no setting tried changed. No output is near
  the worst slack.
* The SRAM clock leads reach their aims only to within about 20 ps, since the
  tree offers few arrivals near each macro, and the row staging's leads spread
  over 53.5 ps. The scoreboard's enable has the least margin into the SRAMs:
  32.0 ps in setup and 4.4 ps in hold.
* The clock tree draws 13.0 mW at SS in the workload, 0.7 mW more than in
  release 1.0, because its SLVT cells leak more.
* Restitched in the tree's order, the scan chains take 75 mm of wire against
  39 mm, and the first route call left 202 violations in the expert map that
  a second call cleared.
* Every figure that passes through an SRAM rests on typical-only macro views
  and is an estimate; the SPEF corners are one extraction and the timing
  models functional only. The VSS drop margin is 0.20%. Three mutants are
  left as equivalent, and the bench holds the design's assertions off for the
  first four clock edges. Lane counts other than 8 are not laid out.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

Nothing is open on the sign-off's pending list (signoff/pending is empty).
Why the tree builder restricted itself to one cell family on the grid of
release 1.0 was not found (run cts-01).

Release 1.0
-----------

Release 1.0 is the full-size ``lazulite_edm`` block at ``NUM_LANES`` 8, laid
out flat in ASAP7 on M1 to M7 at 1.35 GHz, with its RTL, testbench, scripts
and hand-off views. The release run (runs/release-1.0.rst) rebuilt it from an
empty build folder in a clean clone of commit 4ad63b1 with ``make
release``, and the sign-off command gave SIGNOFF PASS (29 checks passed, none open) with the release bars.
The layout is the one of run route-03, because the RTL at 8 lanes synthesizes
to the same netlist and the flow is deterministic.

Contents
~~~~~~~~

Views, written by ``make handoff`` into ``build/handoff``:

=============== ======================================= =====================================
View            Files                                   Checked by
=============== ======================================= =====================================
layout          ``lazulite_edm.gds``                    sign-off DRC and LVS; read back for
                                                        its top cell, its outline and no
                                                        shape above M7
abstract        ``lazulite_edm.lef``                    read back with the kit's technology:
                                                        outline, pins, supplies on M7,
                                                        obstructions
netlist         ``lazulite_edm.v``                      proved equal to the RTL (``make
                                                        equiv``); linked against the
                                                        libraries, ports equal to the
                                                        abstract's
parasitics      ``lazulite_edm_{ss,tt,ff}.spef``        read against the netlist, every
                                                        loaded net annotated
timing models   ``lazulite_edm_{ss,tt,ff}.lib``         read alone, with setup, hold and
                                                        clock-to-output arcs ordered by
                                                        corner
constraints     ``lazulite_edm_{func,shift}_{ss,tt,     read alone in a plain timer; port
                ff}.sdc``                               slacks equal those of the project's
                                                        constraints within 0.01 ps
grid share      ``lazulite_edm_grid_share.rpt``         the same measurement as ``make
                                                        checks``, which fails over a limit
=============== ======================================= =====================================

Documents: the specification (with the size at each lane count), the
interface description, the integration notes (clock insertion delay, port
budgets, the seven-layer set-up script, the hand-off views), the design
review, the protocol models, these notes, and the run records in runs/.

Scripts: the RTL and its file list (rtl/), the testbench and reference model
(tb/, model/), the Murphi models (``make model``), the constraints by mode
(constraints/), the seven-layer set-up, floorplan, macro, pin, grid, scan,
clock-tree and ECO scripts (flow/), the own measurements (scripts/,
``make checks``), the sign-off configuration (signoff/), and the make
targets listed in the integration notes (Make targets). The team's tools
are named only in tools/.

Checks of the release
~~~~~~~~~~~~~~~~~~~~~

============================================ ===================================
Check                                        Result in run release-1.0
============================================ ===================================
sign-off, every check, release bars          SIGNOFF PASS, 29 checks, none open
own measurements (``make checks``)           6 of 6 pass
router violations and slack (route check)    pass
no shape above M7 in the GDS                 pass
hand-off views read back                     every view passes
8-lane netlist against the frozen RTL        equivalent (exit 0)
bench at 2 to 8 lanes                        84 of 84 runs pass (``make
                                             bench-lanes``, run separately)
============================================ ===================================

Known weaknesses
~~~~~~~~~~~~~~~~

* Setup margin at SS is thin: +3.9 ps (func), on the link receive inputs.
  Inside the block the worst register path has 35.6 ps. The worst paths of each group are listed in
  runs/release-1.0.rst.
* The clock tree has a mean insertion delay of 470 ps at SS (338 ps before
  the grid change of run route-03, cause not investigated) and the tree step
  inserts about 17,000 hold buffers. Both are the next work after the
  release.
* Every figure that passes through an SRAM (timing, power, static drop) rests
  on typical-only macro views and is an estimate. The timing models are of
  the functional mode only, and the three SPEF corners are one extraction,
  because the platform has one set of extraction rules.
* The timing models are written by the router's timer, which on this layout
  reports a worst slack of -0.81 ps (setup) and -13.5 ps (hold) where
  OpenSTA, the sign-off timer, gives +4.6 ps and +12.1 ps with the same
  parasitics. The difference comes at least in part from a different choice
  of the reference register that the port budgets count from, and was not
  investigated further.
* The VSS drop margin is 0.21% (2.79% against 3%).
* Three mutants are left as equivalent, and the bench holds the design's
  assertions off for the first four clock edges.
* At 2 lanes synthesis gives 22.5% fewer cells than at 8, where the statement
  of work expects about 40%, because the fixed data paths hold most of the
  registers. Lane counts other than 8 are simulated and synthesized, never
  laid out.

Open
~~~~

Nothing is open on the sign-off's pending lists (signoff/pending and
tb/pending are empty).
