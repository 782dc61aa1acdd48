route-02: timing ECO on the routed layout
=========================================

Run route-01 missed setup by 11.6 ps and hold by 7.0 ps at the link receive
pin flops, and hold by 1.7 ps at FF into the return-buffer macros. The flops
lie within about 15 um of their pins, so distance was not the cause. The
window at these inputs is narrow: at SS the data path may take about 168 ps
before setup fails and must take about 87 ps before hold passes, and the
flow's repair had padded some inputs with hold buffers and left others a few
picoseconds short. The flow's own view was also about 6 ps off, because the
saved constraints keep the reference register that the port budgets had
right after the clock tree.

The fix is a scripted ECO stage (``flow/eco.tcl``, ``make eco``) on the
routed database. It extracts both corners, sources the flow constraints again
so that the port budgets follow the routed tree, repairs setup with a 5 ps
margin and then hold with a 10 ps margin on the missed ends only, legalizes
only new and resized cells, clears the wires of every touched net and routes
them again. It now runs in CI and in ``make signoff``.

::

  Resized 98 instances: 37 up, 0 up match, 33 down, 28 VT
  Inserted 50 hold buffers.
  eco: 50 cells added, 112 resized, 0 removed
  eco: wires of 206 nets cleared

The whole sign-off was run on the ECO layout (the flow of main at commit
0f17cf1, sign-off at -j 4, 78 minutes).

==================================== ================= =================
Figure                               route-01          route-02
==================================== ================= =================
setup WNS func SS / TT / FF (ps)     -11.6 / +59.0 /   +1.4 / +61.7 /
                                     +90.9             +92.4
hold WNS func SS / TT / FF (ps)      -7.0 / -0.3 /     +6.4 / +10.7 /
                                     -1.7              +4.7
setup WNS shift SS (ps)              \                 +466.0
router violations                    0                 0
utilization                          69.8%             69.8%
static IR drop VDD / VSS             3.02% / 6.07%     3.02% / 6.07%
clock-pin slew at TT                 156 ps            156 ps
port skew func SS                    40.3 ps           40.3 ps
==================================== ================= =================

Verdict: SIGNOFF FAIL, 24 checks passed. Slack and sdc failed only because
pending rows named items that now pass, and the rows were removed. IR drop
and the clock tree stay open::

  OPEN  ir      drop/VSS: 6.07 % (at most 3), 38.2 mV at u_lane[1].u_index_lane.u_table.u_macro (74.208, 324.288)
  OPEN  clocks  port_skew/func/SS/clk: 0.040342 ns (at most 0.037035), u_scoreboard.release_state[2]$_SDFFE_PP0P_/CLK
                slew/func/TT: 155.93 ps (at most 60), u_slot_scan.pair_first[30]$_DFF_P_/CLK; 198 of 23593 pins over

The flow's own final report still reads -0.03 ps at SS after the ECO, which
stays listed as ``flow_setup_slack``. Not recorded in runs/signoff.csv,
because the run was made before the register-port reset fix and before the
IR and clock work.
