release-1.0: release sign-off from a clean clone
================================================

``make release THREADS=8`` ran in a clean clone of main at commit 4ad63b1,
with an empty build folder: synthesis, the flow through the timing ECO, the
route and GDS layer checks, the own measurements, the whole sign-off with
``--release``, the hand-off views with their read-back, the worst paths and
the equivalence of the 8-lane netlist with the frozen RTL. It took 68 minutes
and exited 0. The layout picture is release-1.0.png.

Since route-03 the RTL accepts every lane count from 2 to 8. The netlist
synthesized at 8 lanes is byte-identical to that of the frozen RTL, and the
flow is deterministic at a fixed thread count, so the routed DEF of this run
is byte-identical to that of the clean-clone rebuild of route-03 and every
sign-off figure repeats.

Verdict
-------

::

  PASS  slack        36 of 36 items passed, 450 s
  PASS  ir           2 of 2 items passed, 1661 s
  PASS  clocks       16 of 16 items passed, 2512 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lazulite_edm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The equivalence check of the 8-lane netlist against the RTL of d1f9f61
passed (exit 0, 17 s). The release bars were applied (``release`` is true in the report) and
nothing is open. The own measurements passed (``checks: 6 passed, 0
failed``), and so did the route check (``pass setup: worst slack 3.74 ps at
SS after routing``, ``pass router: 0 violations``) and the GDS layer check.

============================================ ================= =================
Figure                                       route-03          release-1.0
============================================ ================= =================
setup WNS func SS / TT / FF (ps)             +3.9 / +64.0 /    +3.9 / +64.0 /
                                             +93.3             +93.3
hold WNS SS / TT / FF (ps)                   +11.2 / +8.9 /    +11.2 / +8.9 /
                                             +3.3              +3.3
static drop VDD / VSS                        2.48% / 2.79%     2.48% / 2.79%
port skew at SS, clock-pin slew at TT (ps)   25.0, 30.2        25.0, 30.2
router violations, DRC beyond stock          0, 0              0, 0
die area (um2)                               89,539            89,539
placed cells, registers                      104,799, 23,593   104,799, 23,593
power at SS, workload                        366 mW            366 mW
============================================ ================= =================

The die area is now a locked goal (89,400 to 89,700 um2) and passes.

Worst paths
-----------

``make paths`` times the routed layout with the sign-off's parasitics and the
functional constraints, one corner a session, and lists the five worst
endpoints of each group. Setup at SS:

::

  group                 slack ps  startpoint                                   endpoint
  register to register      35.6  u_expert_map.lookup_member[54]$_DFF_P_/QN    u_expert_map.select_word[217]$_DFF_P_/D
  input to register          3.5  link_rx_data[333]                            u_link_rx.flit_data[333]$_DFF_P_/D
  input to register          4.3  link_rx_data[320]                            u_link_rx.flit_data[320]$_DFF_P_/D
  register to output        34.9  u_row_fetch.axi_arvalid$_SDFFE_PP0P_/QN      axi_arvalid
  register to output        41.3  u_link_tx.link_tx_data[62]$_DFF_P_/QN        link_tx_data[62]
  into SRAM                 83.2  u_scoreboard.rmw_parity$_DFFE_PP_/QN         u_scoreboard.macro[3].u_macro.u_macro/ce_in
  out of SRAM               39.6  u_lane[6].u_index_lane.u_table.u_macro/...   u_slot_scan.pair_sum[58]$_DFF_P_/D
  reset input               47.3  rst_n                                        link_rx_credit

Hold at FF:

::

  group                 slack ps  startpoint                                   endpoint
  register to register       5.8  u_return_buffer.east_data[286]$_DFF_P_/QN   u_link_tx.flit_data[328]$_DFF_P_/SI
  register to register       5.8  u_expert_map.lookup_entry[15]$_DFF_P_/QN    u_expert_map.select_entry[15]$_DFF_P_/D
  input to register          4.6  axi_rdata[318]                               u_row_fetch.beat_data[318]$_DFF_P_/D
  register to output        19.2  u_link_tx.link_tx_data[400]$_DFF_P_/QN      link_tx_data[400]
  into SRAM                  3.2  u_return_buffer.write_data[334]$_DFF_P_/QN  u_return_buffer.bank[1].slice[2].u_macro.u_macro/wd_in[78]
  out of SRAM              152.2  u_lane[3].u_index_lane.u_table.u_macro/...   u_lane[3].u_index_lane.i_read[36]$_DFF_P_/D

The thin setup margin is on the link receive data, whose 480 ps outside
budget leaves about 240 ps from the pin to its flop. Inside the block the
worst register path has 35.6 ps, in the expert map's select stage. The thin
hold margin is at the return buffer's write data and at the AXI read data
pins. The worst setup slack of this list is 0.4 ps below the sign-off's
+3.9 ps, and the worst hold slack is the sign-off's +3.3 ps rounded the other
way. The setup difference was not traced; the port budgets of this session
count from a reference register that its own timer picks.

Grid share
----------

``build/handoff/lazulite_edm_grid_share.rpt``, written by ``make handoff``:

::

  layer  direction   supply tracks  tracks   share   limit
  M1     vertical            180.7    6474    2.8%       -
  M2     horizontal          577.8    9668    6.0%       -
  M3     vertical             18.3    6474    0.3%       -
  M4     horizontal            0.0    7768    0.0%       -
  M5     vertical            830.9    4856   17.1%       -
  M6     horizontal         1085.4    5826   18.6%   20.0%
  M7     vertical            869.0    3642   23.9%   25.0%

Hand-off read-back
------------------

::

  gds layers: pass, top cell lazulite_edm, 39 layers read
  pass abstract: size 237.384 x 377.19 um
  pass abstract: 2679 signal pins, pins by layer: M7 2 M4 2398 M5 281
  pass netlist: ports match the abstract's 2679 signal pins
  pass parasitics: every loaded net annotated, 85 drivers without load
  pass lazulite_edm_func_ss: no file named outside the comments
  pass lazulite_edm_func_ss: port slacks equal to the project constraints within 0.0001 ps on 2679 ports
  pass lazulite_edm_shift_ss: port slacks equal to the project constraints within 0.0010 ps on 2679 ports
  pass ss: clock to output 747.52 ps, input setup slack 397.27 ps, input hold slack -446.09 ps
  pass tt: clock to output 561.36 ps, input setup slack 475.78 ps, input hold slack -327.77 ps
  pass ff: clock to output 459.29 ps, input setup slack 521.02 ps, input hold slack -264.68 ps

All six constraint files passed the same two checks, with port slacks within
0.0010 ps of the project's constraints.

New checks, each seen to fail once on a bad input before this run: the
constraints check of the hand-off, on a copy of the project's functional
constraints (``FAIL lazulite_edm_func_ss line 31: source reads another
file`` and 2,589 ports off in slack); the worst-path report, which failed
with ``FAIL worst paths: no hold path in the group reset input`` until the
reset group was limited to setup, since the resets have no hold check;
``make bench-lanes``, with the latency bound set to 271 (``first_address_latency_cycles
above 271``); and ``make equiv-frozen``, which found a one-line change to a
scratch copy of the RTL not equivalent (exit 1).

Not run in this run: ``make bench-lanes`` (2, 3, 5 and 8 lanes), which ran
separately on the same RTL (84 runs at 2 to 8 lanes passed), and the
synthesis at 2 and 3 lanes whose cell counts the specification gives. The
lane counts other than 8 were neither laid out nor signed off.
