repair-02: the power-recovered revision signed off
==================================================

The power-recovered revision of release 2.0 had failed its setup aim at
sign-off (``setup_slack_func_SS_ns 0.002678 (at least 0.0039)``, run
repair-01), at the link input ``u_link_rx.flit_data[390]``. This run finds
why the ECO's hold-buffer trim had left that end short, changes the trim,
and gives the level SIGNOFF PASS as record-24. The macro figures are
estimates, because the macro views are typical only.

Cause
-----

The trim follows the single-fanout chain back from each end under its
target and speeds up the buffers and hold buffers that it meets. At
``u_link_rx.flit_data[390]`` and ``[373]`` the setup repair had put two
inverters (``INVx1``, ``rebuffer`` cells) right in front of D, so the chain
stopped at the first cell and was empty. Nothing was trimmed at either end,
although sign-off read 13 to 23 ps of hold at FF there, behind hold
buffers that were put in before routing.

Fix
---

The chain now runs through inverters as well as buffers. Each cell of it is
first tried as its SLVT twin, which has the same shapes and wires, and only
then one hold size smaller. In the middle of the Liberty tables the twin of
``HB4xp67`` is 14.3 ps faster at SS and 5.1 ps faster at FF (74.6 and
40.2 ps against 60.3 and 35.1 ps), about 2.8 ps of setup for each
picosecond of hold, where ``HB3xp67`` gives 16.0 and 8.0 ps, a ratio of 2.0.
A twin swap is not a moved or resized cell for the ECO round, so its nets
are not routed again. The target went from 6 to 8 ps and the rounds' setup
floor from 4 to 6 ps, since sign-off had read these inputs 1.7 ps under the
ECO::

  [INFO FLW-0181] hold trim: 86 buffers made faster and 0 hold buffers removed in front of ends under 8 ps of setup slack
  [INFO FLW-0174] eco round 1: worst setup 8.02 ps, hold 3.95 ps on extracted wires
  [INFO FLW-0174] eco round 2: worst setup 8.02 ps, hold 6.14 ps on extracted wires

Between the routed layout and the ECO's, 90 buffers, hold buffers and
inverters changed from LVT to SLVT only, and four ``HB3xp67`` became
``HB1xp67``. These counts include the ECO repairs' own changes. The first
round's route left violations twice and closed after the wires within 5 um
were cleared (``FLW-0179``). The target of 8 ps, which did not route in
repair-01, routed here, since the twin swaps leave the wires in place.

Results
-------

Sign-off on the layout (DEF md5 36e580b6) gave SIGNOFF PASS with 28 checks
and was recorded (record-24)::

  setup/func/SS 0.007445 ns (at least 0), link_rx_data[401] to u_link_rx.flit_data[401]$_DFF_P_/D
  hold/func/TT 0.005629 ns (at least 0), link_rx_data[98] to u_link_rx.flit_data[98]$_DFF_P_/D
  setup_slack_func_SS_ns 0.007445 (at least 0.0039)
  hold_slack_func_FF_ns 0.00612 (at least 0.0033)
  SIGNOFF PASS lazulite_edm_low_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================== =================== ====================
Power-recovered revision   repair-01           repair-02, record-24
========================== =================== ====================
ECO setup, hold (ps)       +4.42, +5.59        +8.02, +6.14
setup func SS, TT, FF (ps) +2.68, +65.2, +93.5 +7.4, +65.2, +95.0
hold SS, TT, FF (ps)       +5.5, +6.2, +4.7    +6.5, +5.6, +6.1
sign-off                   FAIL goals          PASS
power at SS, workload      206.8 mW            206.9 mW
SLVT share                 9.0%                9.1%
hold buffers               3,351               3,354
DEF (md5)                  833df09e            36e580b6
========================== =================== ====================

The route check (setup +8.02 ps, hold +6.14 ps, no router violation), the
GDS layer check and ``make checks`` (scan shift through all 16 chains and
the reset simulations on the delivered netlist included) passed on the same
layout. The layout was built from an empty build folder on a new machine
with the scripts of commit 733353e, and an earlier build, whose scripts
differed only in a comment, gave the same DEF. The other levels set no
trim. CI on a clean clone of commit e7d2d04 with an empty HOME passed 12 of
12 in 21 min 6 s and rebuilt the 8-lane, two-lane and wide-memory DEFs
byte for byte as those of records 20, 21 and 23 (916a4401, 14d2a760,
da645363). Not run: the release runs from clean
clones, the hand-off views, the path lists and the scan timing sessions of
``make release``.
