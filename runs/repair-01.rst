repair-01: revision 0x4C5A_0102 laid out at every level
=======================================================

Revision 0x4C5A_0102 frees a parity only once its batch has been released and
its last flit issued, and gates the register port's acknowledge, error and
request to the core with ``cfg_rst_n`` itself. Every level was laid out
afresh from this RTL, which now stands in rtl/ for all of them (the
metal-only change of release 1.3 is no longer built). This run covers the
layouts, the faults that they showed in the flow and the sign-off, the
sign-off records 20 to 23 and the power-recovered revision's sign-off,
which missed its setup aim. Every macro figure is an estimate, because the
macro views are typical only.

Bench
-----

Four runs were written for the faults from the interface and the
specification: early results with slow transmit credits and the parity
reloaded at once (new source base, new row length, a new scan under the
layout of the batch before), and register writes raised 0.5 ns to 15 ns into
``cfg_rst_n``. Each failed on the RTL before the repair and passed after it.
The sign-off takes twelve runs at most, so the early-result cases now run
after the back-to-back batches in ``back_to_back`` and the requests inside
``cfg_rst_n`` after the register-port resets in ``cfg_reset``. On the RTL
before the repair, with the new ID, the two runs fail::

  FAIL test=back_to_back  BENCH FAIL at cycle 30707 (22724000): ARM bit 0 read clear while batch 4 still had flits to send (9 of 24 rows fetched)
  BENCH FAIL at cycle 30886 (22856000): AR fffffff98880 len 3, expected f515f5c7c240 len 3 (batch 4 token 9 beat 0)
  FAIL test=cfg_reset     BENCH FAIL at cycle 12093 (8949000): cfg_ack 1 cfg_err 0 at a cfg_clk edge inside cfg_rst_n

Within ``back_to_back`` the first early case already fails, so the failure of
the two later cases (row length, layout) was shown only in their separate
runs before they were merged. The bench passes 12 of 12 at 8 lanes and 48
of 48 at 2, 3, 5 and 8 lanes.

Layouts
-------

The first layouts came from the RTL with the repair and the old ID. The
8-lane block's global route read 6,740 tracks over the adjusted capacity
(5% of the die above 100%, by the expert map), against 363 for the next
synthesis of the same function, and still routed with no violation, so it
was taken as a placement draw and not followed up. The wide-memory
derivative missed setup and hold on the link inputs after its three ECO
rounds (-10.28 ps and -9.62 ps): the clock reached ``u_link_rx.flit_data``
8 ps before the mean arrival at SS and 82 ps after it at FF, so the window
between the hold buffers and the setup check was gone. Its next layout,
with the new ID, closed at +24.09 ps and +5.27 ps.

The layouts of the new ID then showed three faults.

* The power-recovered revision's route left three M5 end-of-line violations
  between the pins ``wdata_in[8]`` and ``wdata_in[9]`` of the lane-6 table
  (``DRT-9910 3 violations are left after 20 rounds``). A second call of
  the router, plain or with the two nets' wires cleared, left the same
  three. With every signal wire within 2 um of them cleared, the second
  call closed (140 nets), and the ECO's route, which met the same pins,
  closes the same way (``flow/route_clear.tcl``).
* The 8-lane record's sign-off failed the port check: ``1 ports meet logic
  with no buffer or pad between: axi_wready``. The clock stage's repair had
  rebuilt logic onto the port net (an OA21 ``remap22061``), and the
  two-lane layout had the same on ``axi_arready``. The ECO now gives such
  an input a buffer of its own before its repairs (``FLW-0180``), and both
  then closed in two rounds.
* The same record failed the design check: ``bench/runs: 16 runs (at most
  12)``, which the merge of the runs above answered.

The power-recovered revision's ECO stopped at +1.39 ps of setup on the link
inputs, against its floor of +3.9 ps. Its setup repair reported
``RSZ-9933 ... further steps gained less than they cost``, and a price of
30% of area for 1% of the period changed nothing, so that setting was not
kept. The late inputs carried chains of hold buffers with 14 to 23 ps of
hold slack at FF, put in before routing against the clock of that stage.
The ECO of that level now trims them (``ECO_HOLD_TRIM``): in front of each
end under 6 ps of setup, each buffer of the chain is made one size faster
at a time, timed at the end and kept only where hold keeps its margin, and
hold buffers are removed where hold can spare 13 ps each. Its rounds go on
while setup or hold is under a floor. The first trims kept the hold margin of
6 ps, and two HB4 cells in front of ``u_link_rx.flit_data[372]`` kept 14 ps
of hold while setup stayed at +3.18 ps, so the trim now keeps 4.5 ps. Its
first sign-off then read +2.68 ps of setup at ``u_link_rx.flit_data[390]``,
where the ECO had read +4.42 ps, and failed the goal of +3.9 ps, so target
and floor were raised by 2 ps.

=========================== ============= ============ ====== =========================
ECO of the power-recovered  setup SS (ps) hold FF (ps) rounds sign-off
revision
=========================== ============= ============ ====== =========================
plain                       +1.39         +5.42        1      \
removal, target 3 ps        +3.08         +5.77        1      \
sizing and removal, 6 ps    +3.21         +4.44        1      \
trim after the hold repair  +3.18         +3.75        1      \
keep 4.5 ps, floors 4 ps    +4.42         +5.59        2      FAIL goals, setup +2.68,
                                                              hold +4.68
target 8 ps, floor 6 ps     \             \            1      ECO route left 3
=========================== ============= ============ ====== =========================

Results
-------

Four levels gave SIGNOFF PASS with 28 checks. The power-recovered
revision's sign-off passed 27 checks and failed the goals check on its
setup aim alone (``setup_slack_func_SS_ns 0.002678 (at least 0.0039)``),
which signoff/pending now lists. ``make checks`` (scan shift through all 16
chains and the four-state reset simulation on the delivered netlist
included) and the route check passed on all five layouts. Against the last
records of release 1.9 (record-12 to record-19):

========== ========= ============= ============ ============ =========== ===========
Level      Record    setup SS (ps) hold FF (ps) power (mW)   drop VSS    SLVT
========== ========= ============= ============ ============ =========== ===========
8 lanes    record-20 +6.0 (+14.2)  +6.1 (+3.7)  362.8        2.78%       8.8%
two lanes  record-21 +6.5 (+3.0)   +4.7 (+6.2)  307.7        2.85%       9.0%
1.5 GHz    record-22 +3.0 (+4.2)   +5.1 (+3.8)  402.7        2.85%       12.3%
low power  \         +2.68 (+7.6)  +4.68 (+5.3) 206.8        2.09%       9.0%
wide SRAM  record-23 +23.7 (+5.2)  +5.4 (+5.4)  172.7        1.46%       5.6%
========== ========= ============= ============ ============ =========== ===========

The layouts' DEFs (md5) are 916a4401 (8 lanes), 14d2a760 (two lanes),
74e44ad2 (1.5 GHz), 833df09e (low power) and da645363 (wide SRAM). CI on a
clean clone of commit fca801c (12 of 12 in 20 min 15 s, empty HOME) rebuilt
the 8-lane, two-lane and wide-memory DEFs byte for byte, and the
power-recovered revision's flow at commit 859ab2d rebuilt 833df09e byte for
byte from the floorplan on. The router's
timer and sign-off's agree within 0.41 ps on the 8-lane layout and within
0.06 ps on the speed grade's, whose earlier miss of 1.38 ps (release-1.7)
is gone from the pending list. Not run for these layouts: the release runs
from clean clones, the hand-off views, the path lists and the scan timing
sessions of ``make release``.

