timer-correlation: the router's timer against the sign-off timer
=================================================================

The release notes of 1.0 give the router's timer a worst slack of -0.81 ps
(setup) and -13.5 ps (hold) on the release layout, where OpenSTA gives
+4.6 ps and +12.1 ps. The OpenSTA figures come from the read-back of the
hand-off constraints (``make handoff-check``, ``check_lazulite_edm_func_ss.log``
of the release build): plain ``sta`` with the SS libraries, the hand-off
SPEF that the router extracted and ``lazulite_edm_func_ss.sdc``, which
reports ``worst slack max 4.58`` and ``worst slack min 12.11``. Both
figures are at SS, so the +12.1 ps is hold at SS and not the FF hold that
sign-off judges. No log of the release build holds -0.81 or -13.5, and no
session tried here gave them. The router session that writes the timing
models reports ``worst slack max -6.90`` and ``worst slack min -10.67`` at SS
(``timing_ss.log``). With the same inputs as the read-back, the router gives
+4.52 ps and +12.09 ps.

Comparison
----------

``make timer-correlation`` times the layout (``build/layout/lazulite_edm.def``
of release 1.0) in OpenROAD and in the router, one corner a session, with
the SPEF that sign-off extracted, ``constraints/func.sdc``, the corner's LVT
and SLVT cells with the RVT port buffer, and the settings of the sign-off
session (parasitics read before and after the constraints, on-chip
variation, recovery, removal and gating checks). Each timer also reports the
worst path of the other, and ``scripts/timer_stages.py`` lines the two up
stage by stage in ``build/timer/stages_*.txt``. The check fails when the two
differ by more than 1 ps on either figure, when a session fails or when a
result is missing. OpenROAD gives exactly the sign-off figures (3.866 ps and
3.288 ps, and 11.171 ps for hold at SS).

::

  check          openroad     router     diff  endpoint
  setup SS          3.866      3.518   -0.348  u_link_rx.flit_data[333]$_DFF_P_/D
  hold FF           3.288      3.244   -0.044  u_return_buffer.bank[1].slice[2].u_macro.u_macro/wd_in[78]
  timer correlation: pass

Both timers find the same worst path at each corner. The stages where they
differ by more than 0.05 ps:

================================= ======== ======== ======= ========================================
Stage (ps)                        OpenROAD router   diff    note
================================= ======== ======== ======= ========================================
setup SS: reference register      501.56   501.98   +0.42   ``entry[187]`` against ``history_word[2]``
setup SS: ``clk`` port, launch    7.30     6.92     -0.38   0.38 ps moved to the wire after the port
setup SS: ``clk`` port, capture   6.02     5.72     -0.30   likewise, 0.30 ps
setup SS: library setup time      14.55    14.52    -0.03
setup SS: slack                   3.87     3.52     -0.35
hold FF: ``clk`` port, launch     2.97     2.64     -0.33   0.33 ps moved to the wire after the port
hold FF: ``_088909_/Y``           12.53    12.60    +0.07
hold FF: macro ``wd_in[78]``      54.46    54.37    -0.09
hold FF: clock reconvergence      -9.48    -9.49    -0.01
hold FF: slack                    3.29     3.24     -0.05
================================= ======== ======== ======= ========================================

Causes
------

Both timers apply clock reconvergence pessimism removal (``sta_crpr_enabled``
1, ``sta_crpr_mode same_pin``), neither session of the flow changes it, and
both leave the same 177 drivers unannotated. No session of the flow or of
the hand-off turns on the router's sign-off aim. The differences found are
these:

* The reference register. The sign-off procedure ``at_mean_arrival`` has a
  second way of finding the register nearest the mean clock arrival, for
  timers without OpenSTA's inner commands, and it ranks the registers by the
  rising edge alone. At SS the router picked
  ``u_lane[6].u_index_lane.history_word[2]``, 0.42 ps later than sign-off's ``u_assign.g_queue[1].u_queue.g_entry[2].entry[187]``,
  which accounts for the setup difference. At FF both picked
  ``u_return_buffer.east_data[487]``.
* Inputs that switch together. The router takes two inputs of one gate that
  carry the same signal as switching together by default, which makes early
  edges faster. On ``_107241_`` (AO32x1) the falling A2 arc is 8.44 ps in the
  router and 15.14 ps in OpenSTA. At FF, 4,040 register endpoints read more
  than 1 ps worse hold than at sign-off (up to 15.0 ps), and 23 with the
  option off. The router sessions of ``make timer-correlation`` now turn it
  off.
* Port budgets with a reference register. For an output the router times the
  reference register as a capture clock (for hold the late arrival, less the
  reconvergence credit), where OpenSTA takes the arrival of the path's own
  kind. Every output reads worse in the router: hold at FF by 21.9 ps on average and up to 27.8 ps, setup at SS by
  34.2 ps on average and up to 40.7 ps. At ``link_rx_credit`` (hold, FF) the
  router counts from 309.48 ps less 9.49 ps, and OpenSTA from 272.17 ps
  (slack 19.84 against 47.62 ps). No setting of the router was found that
  changes this, and
  no output is near the worst slack.
* Order of constraints and parasitics. With the constraints read before the
  SPEF, as the session that writes the timing models did,
  ``at_mean_arrival`` picks the reference register on unannotated wires. In the router at SS it picked
  ``u_expert_map.g_word[33].entries[12]``, whose late arrival on sign-off's
  SPEF is 12.9 ps after that of ``history_word[2]``, and the setup slack at
  the link inputs fell to -9.4 ps. The model session now reads the SPEF before and after the constraints. The Liberty
  files it writes are byte-identical either way, and its reported slack at FF
  moved from +102.30 / -10.62 ps to +100.24 / -8.77 ps. Its figures still
  differ from sign-off, because its constraints leave out the port driver.

The router's own extraction is not the sign-off's either. The flow's final
SPEF gives ``clknet_0_clk`` 12.06 fF against 11.22 fF, and the same router
session reads hold at FF as +9.44 ps on it and +3.24 ps on sign-off's, with
18 against 162 endpoints below 10 ps. The ECO extracts for itself unless
``ECO_PARASITICS`` names a sign-off run, so it sees less hold pessimism at
the worst endpoint than sign-off does.

Hold repair
-----------

The repair after the clock tree times on the placement estimate. On the
cells of the release layout that estimate gives 6,263 endpoints at FF with
less than 10 ps of hold slack, where sign-off has 160. The hold slack is on
average 4.2 ps lower than at sign-off on register endpoints and 14.2 ps
lower on input endpoints, and 3,787 endpoints miss hold. Inputs that switch
together add 89 of those endpoints. Reading one SPEF for both corners and
reading it for each corner gave the same figures in the router (+4.44 ps and
+3.24 ps), and the fast corner's clock arrivals equal those of a session
with FF alone, so the corners are not mixed.

Figures
-------

========================================== ============== ==============
Figure                                     before         after
========================================== ============== ==============
worst setup SS, router / OpenROAD (ps)     3.52 / 3.87    3.52 / 3.87
worst hold FF, router / OpenROAD (ps)      3.24 / 3.29    3.24 / 3.29
register endpoints at FF off by over 1 ps  4,040          23
largest register hold difference (ps)      -15.0          -6.9
model session at FF, setup / hold (ps)     102.3 / -10.6  100.2 / -8.8
========================================== ============== ==============

Turning the inputs that switch together off in the session that writes the
FF model lowers the hold constraints of 106 inputs by up to 2.75 ps. The flow
and the hand-off still run with the router's default, so the hold buffers,
the models and the layout of 1.0 are unchanged.

The check was seen to fail twice. With ``set sta_crpr_enabled 0`` added to
the router's settings in tools/timer.mk, it reported ``FAIL timer
correlation: hold at FF differs by -31.051 ps, more than 1.0 ps`` and the
same for setup at SS (-2.432 ps against +3.866 ps). With
``TIMER_PARASITICS`` naming an empty folder, both sessions stopped with
``FAIL timer router SS: no build/nothing/SS.spef`` and the comparison with
``no setup result at SS from openroad and router``.

Not checked: TT, the shift mode, the 23 register endpoints that still differ
(up to 6.9 ps), which setup endpoints the router's reference register moves
at other layouts, and a layout built with the inputs that switch together
turned off in the flow. The source of the -0.81 and -13.5 ps was not found.
