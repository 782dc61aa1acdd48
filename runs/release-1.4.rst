release-1.4: release run of 1.4
===============================

``make release-8lane THREADS=8`` ran in a clean clone of commit 8da5a30 with
an empty build folder. It rebuilt release 1.2 (synthesis, layout with spares
and ECO, route and GDS checks, own measurements) and signed it off with
``--release``, built the metal-only change of release 1.3 on that layout and
signed it off with its own configuration and ``--release``, wrote and read
back the hand-off views of both layouts with the stricter read-back, ran the
worst paths and the scan timing of both layouts, compared the router's timer
with sign-off's and proved the 8-lane netlist equal to the frozen RTL. It
took 152 minutes, printed no FAIL line and exited 0. The routed DEF of
release 1.2 (md5 b918f15c) and that of the change (md5 910c2ad4) are
byte-identical to those of release 1.3, although the layout scripts now
also serve the two-lane derivative.

No shift path missed at SS or FF on either layout, so no second metal
change (eco-02) was made.

Verdict
-------

::

  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lazulite_edm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       9 of 9 items passed, 397 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lazulite_edm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own measurements passed (``checks: 8 passed, 0 failed``), the timer
comparison passed (setup at SS 0.51 ps apart, hold at FF 0.30 ps) and the
8-lane netlist is equivalent to the frozen RTL (exit 0, 18 s). The record
was compared with runs/signoff.csv as it stood at 8da5a30. Its one moved
figure, ``timed_endpoints``, was renewed afterwards by runs of their own
(``--record --only constrained`` on both layouts): 107,984 for release 1.2
and 107,988 for release 1.3, 106 more than before.

Shift mode
----------

``make scan-timing`` on both layouts, in OpenROAD's timer on the sign-off's
parasitics. "Before" is the release 1.2 layout with the shift constraints
of release 1.3 (run shift-01). Both layouts give the same counts.

========================================== ============= ============= =============
Shift mode                                 before        1.2 layout    1.3 layout
========================================== ============= ============= =============
register clock pins with no rising clock,  10,844        0             0
SS and FF (of 23,728)
SI pins with a setup and a hold check      12,791        23,682        23,682
(of 23,682 scan flops, spares included)
scan ports untimed (of 33)                 9 of 32       0             0
worst SI setup at SS                       +6,909.9 ps   +6,909.8 ps   +6,909.8 ps
worst SI hold at SS                        +23.6 ps      +20.9 ps      +20.9 ps
worst SI setup at FF                       +7,042.2 ps   +7,044.2 ps   +7,044.2 ps
worst SI hold at FF                        +6.7 ps       +6.1 ps       +6.1 ps
least scan port setup at SS                +6,901.8 ps   +6,619.0 ps   +6,619.1 ps
                                           (scan_out 11) (scan_en)     (scan_en)
least scan port hold at SS                 +23.6 ps      +23.6 ps      +23.3 ps
                                           (scan_in 15)  (scan_in 15)  (scan_in 15)
least scan port hold at FF                 +11.1 ps      +11.1 ps      +11.0 ps
                                           (scan_in 15)  (scan_in 15)  (scan_in 15)
========================================== ============= ============= =============

``scan_en`` is a scan port with a budget only since this release, so the
column "before" counts 32 ports. Its path into the clock gates has +281.2 ps
of hold at SS and +162.4 ps at FF. In the functional mode no register clock
pin lacks a clock on either layout. The sign-off's own shift figures are
unchanged: setup at SS +484.2 ps (release 1.2 layout) and hold at FF
+3.7 ps on both.

Hand-off
--------

Every read-back passed on both layouts, the new one among them::

  pass lazulite_edm_shift_ss: every port with an arc in the model is timed in the layout (0 listed)
  pass lazulite_edm_shift_ff: every port with an arc in the model is timed in the layout (0 listed)
  pass lazulite_edm_shift_ff: port slacks within 0.71 ps of the layout's on 2666 ports (largest at scan_out[11]), 11 ports under exceptions left out

Worst paths
-----------

``make paths`` times the list in OpenROAD and holds it to the sign-off
report. On the layout of release 1.2::

  into registers and macros  listed    14.2  sign-off    14.2  (setup/func/SS: 0.014198 ns (at least 0), link_rx_data[132] to u_link_rx.flit_data[132]$_DFF_P_/D)
  into outputs               listed    67.2  sign-off    67.2  (output_setup/func/SS: 0.067207 ns (at least 0), rst_n to link_tx_valid)
  into registers and macros  listed     3.7  sign-off     3.7  (hold/func/FF: 0.00368 ns (at least 0), u_link_tx.flit_data[1]$_DFF_P_/QN to u_link_tx.link_tx_data[1]$_DFF_P_/D)
  into outputs               listed    38.8  sign-off    38.8  (output_hold/func/FF: 0.038818 ns (at least 0), u_return_buffer.east_data[270]$_DFF_P_/QN to scan_out[9])

The layout of release 1.3 gives the same four lines (setup +14.2 ps against
sign-off's 0.014223 ns). Worst hold of each group at FF, in OpenROAD and in
the router's timer beside it:

==================== ========= =========
Group                OpenROAD  router
==================== ========= =========
register to register +3.7      +3.7
input to register    +4.3      +3.4
register to output   +38.8     +14.8
into SRAM            +6.2      +6.1
out of SRAM          +137.8    +137.8
==================== ========= =========

The write address of lane 3's table, which the list of release 1.2 gave at
+2.6 ps, is no longer among the five worst into the SRAMs.

Not checked
-----------

The scan shift simulation covers the chains of the release 1.2 netlist only;
the change of release 1.3 leaves the chains as they are.
