shift-01: scan paths untimed in the shift mode
=============================================

The release notes of 1.2 listed 1,094 ports that the shift constraints left
untimed in OpenSTA, and the hand-off read-back of release 1.3 noted 1,097
ports with an arc in a shift-mode model and no timing in the layout. All of
them are inputs and outputs whose registers are clocked through a clock gate.
This run found the cause, fixed it in the shift constraints and measured every
shift path of the release 1.2 layout (the base of release 1.3) at SS and FF,
before and after, on the parasitics that sign-off extracted.

Cause
-----

The shift constraints held ``scan_en`` at 1 by case analysis on the port, so
the constant reached the SE pin of every clock gate. The clock gates' Liberty
has three arcs from CLK to GCLK: a falling arc with the condition
``ENA + !ENA * SE``, a falling arc with ``!ENA * !SE``, and an arc without a
condition that carries both edges. Once a condition of the cell is a constant
1, the timer keeps only the arcs with a condition and drops the one without,
so only the falling edge passes the gate. The registers behind a gate take
the rising edge, so they get no clock and nothing into or out of them is
checked. A constant 1 on ENA does the same.

``make clock-gate-case`` shows it on one gate (``tests/cases/clock_gate_case.v``:
a gate, a scan flop behind it and a scan flop on the free clock, timed in
OpenSTA at SS)::

  held              first/CLK rise ps  first/CLK fall ps first/SI checks second/SI checks
  free                      11.864548        5011.687012              2              2
  scan_en_port                   -INF        5011.571289              0              0
  enable_port                    -INF        5011.571289              0              0
  scan_flop_pins            11.864548        5011.687012              2              2

The second flop is on the free clock and still loses its SI checks, because
its SI is driven by the first flop, which launches nothing. The same holds in
the block for every flop whose scan neighbour sits behind a gate.

The sign-off command was not affected: it reads its own copy of the sequential
views, in which the falling arc has no condition, and its constrained check
gave "0 register clock pins have no clock" in the shift mode at release 1.2
and 1.3 as well. The gap was in the project's own sessions in OpenSTA: the
shift-mode timing models, the model read-back and any path list of the shift
mode.

Fix
---

The shift constraints now hold the scan enable at 1 on the SE pins of the
scan flops, where it selects the scan path, and not on the port. The clock
gates' SE pins are left free and ``scan_en`` takes the tester's budget of the
shift mode (0 to 2.5 ns from the mean clock arrival), so the path from
``scan_en`` to each gate is timed as well. No exception was added. The
functional constraints and the flow's constraints are unchanged, so the
functional figures and the layout flow are unchanged (the flow never reads
the shift constraints).

Before and after
----------------

``make scan-timing`` (scripts/scan_timing.tcl) on the release 1.2 layout,
one mode and corner a session, in OpenROAD's timer (the sign-off's) with the
sign-off's parasitics. The scan flops are the 23,682 flops of the 16 chains,
the 89 spare flops included (15 x 1,573 on ``clk`` and 87 on ``cfg_clk``).

================================== =============== ===============
Shift mode                         before          after
================================== =============== ===============
register clock pins                23,728          23,728
with no rising clock, SS and FF    10,844          0
SI pins with a setup check         12,791          23,682
SI pins with a hold check          12,791          23,682
scan ports untimed                 9               0
worst SI setup at SS               +6,909.9 ps     +6,909.8 ps
worst SI hold at SS                +23.6 ps        +20.9 ps
worst SI setup at FF               +7,042.2 ps     +7,044.2 ps
worst SI hold at FF                +6.7 ps         +6.1 ps
================================== =============== ===============

The untimed scan ports were ``scan_in[9]``, ``scan_in[13]`` and
``scan_out[3, 5, 6, 7, 8, 12, 14]``. The worst SI hold after the fix is
``u_layout_tx.g_entry[11].entry[7]`` at +6.1 ps at FF, a flop behind a gate
that was untimed before. In the functional mode no register clock pin lacks a
clock at SS or FF, before or after.

The sign-off's timing groups, run on the same layout with the new
constraints (``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``),
passed every check. Of its 40 figures only ``timed_endpoints`` moved, from
107,878 to 107,984: the 106 clock gates' SE pins, now timed from
``scan_en``. Shift setup at SS stays +484.2 ps and shift hold at FF +3.7 ps.
No shift path misses, so no metal change was needed.

Hand-off read-back
------------------

The read-back of each timing model against the layout now fails on a port
that the model times and the layout does not, unless ``HANDOFF_UNTIMED`` names
a file that lists it with a reason. On the release 1.3 shift-mode views it
failed as it should::

  FAIL lazulite_edm_shift_ss: 1097 ports with an arc in the model are untimed in the layout: {axi_wdata[0]} ...

``make handoff`` with the new constraints on the same layout wrote the views
again and read them back in 31 minutes. The shift models now have setup and
hold arcs from ``scan_en`` to ``clk`` (the path into the clock gates), the
functional models none, and both shift models pass::

  pass lazulite_edm_shift_ss: every port with an arc in the model is timed in the layout (0 listed)
  pass lazulite_edm_shift_ss: port slacks within 0.59 ps of the layout's on 2666 ports (largest at scan_out[12]), 11 ports under exceptions left out
  pass lazulite_edm_shift_ff: every port with an arc in the model is timed in the layout (0 listed)
  pass lazulite_edm_shift_ff: port slacks within 0.71 ps of the layout's on 2666 ports (largest at scan_out[11]), 11 ports under exceptions left out

Worst-path list
---------------

The list of release 1.2 gave +2.6 ps of hold at FF into a lane table's write
address, where the sign-off's worst hold was +3.7 ps. The list was timed by
the router's timer, which treats two inputs of one gate that carry one signal
as switching together unless told not to. The flow turns that off, but the
list's sessions did not, and the write address passes such a gate: the
OA331 ahead of ``waddr_in[3]`` of lane 3 takes one net on A2 and A3 and
another on B2 and B3. OpenROAD, like sign-off, reads the path at +8.6 ps.
With the setting off, the router's worst hold into the SRAMs is +6.1 ps at
a write-data pin, against +6.2 ps in OpenROAD.

The router's timer also reads outputs whose budget counts from a reference
register 17 to 38 ps worse than OpenROAD, and some inputs up to 0.9 ps apart.
The list is therefore timed in OpenROAD, and ``make paths`` holds it to the
sign-off report: the worst path into registers and macros and the worst path
into outputs must each lie within 0.5 ps of the sign-off's item. The outputs
now include the scan outputs, since the sign-off's worst output hold is one.
On the release 1.2 layout:

====================================== ========= =========
Worst of the list against sign-off     listed    sign-off
====================================== ========= =========
setup at SS into registers and macros  +14.2 ps  +14.2 ps
setup at SS into outputs               +67.2 ps  +67.2 ps
hold at FF into registers and macros   +3.7 ps   +3.7 ps
hold at FF into outputs                +38.8 ps  +38.8 ps
====================================== ========= =========

The comparison fails on the release 1.2 list (+2.6 against +3.7 ps, and
+24.5 against +38.8 ps at the outputs, where the scan outputs were left out).
The router's list is printed beside the new one, group by group.

Not checked here
----------------

The ECO layout of release 1.3 is measured by the release run, not here.
