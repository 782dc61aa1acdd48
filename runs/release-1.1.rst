release-1.1: release run of 1.1
===============================

``make release THREADS=8`` ran in a clean clone of commit 05db567 with an
empty build folder: synthesis, the layout with the ECO, the route and GDS
checks, the own measurements, the whole sign-off with ``--release``, the
hand-off views with their read-back, the worst paths, the comparison of the
router's timer with sign-off's and the equivalence of the 8-lane netlist
with the frozen RTL. It took 70 minutes and exited 0. The routed DEF is
byte-identical to that of run route-04, so every sign-off figure repeats it.
The layout picture is release-1.1.png.

Verdict
-------

::

  PASS  slack        36 of 36 items passed, 406 s
  PASS  ir           2 of 2 items passed, 1759 s
  PASS  clocks       16 of 16 items passed
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lazulite_edm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars were applied and nothing is open. The own measurements
passed (``checks: 7 passed, 0 failed``, among them ``hold buffers: pass, 4012
in 3098 chains (limit 6000)``), and so did the route check (``pass setup:
worst slack 12.57 ps at SS after routing``, ``pass router: 0 violations``),
the GDS layer check, every read-back of the hand-off views, the timer
comparison and the equivalence check (exit 0, 17 s).

::

  check          openroad     router     diff  endpoint
  setup SS          7.162      6.753   -0.409  u_link_rx.flit_data[233]$_DFF_P_/D
  hold FF           6.012      6.033    0.021  u_link_tx.flit_hdr[50]$_DFF_P_/D
  timer correlation: pass

Figures against release 1.0
---------------------------

============================================ ================= =================
Figure                                       release-1.0       release-1.1
============================================ ================= =================
mean clk arrival at port registers, SS /     471.2 / 356.2 /   308.0 / 237.6 /
TT / FF (ps, nominal, make checks)           290.4             200.5
clk arrival at all registers, least and      457.1, 495.9      291.2, 329.8
greatest at SS (ps)
cfg_clk arrival at its registers, SS (ps)    155.0             104.3
hold buffers, all                            20,022            4,012
of which scan input                          9,818             554
of which flop D, directly or through logic   7,033             2,684
of which SRAM data, address and enable       1,890             672
of which behind an input port                1,279             102
of which in front of an output port          2                 0
placed logic cells                           104,799           88,716
logic cell area (um2)                        16,393            14,987
power at SS, workload                        366.0 mW          363.5 mW
clock tree power at SS, workload             12.33 mW          13.04 mW
setup WNS func SS / TT / FF (ps)             +3.9 / +64.0 /    +7.2 / +79.3 /
                                             +93.3             +108.6
hold WNS func SS / TT / FF (ps)              +11.2 / +8.9 /    +23.4 / +17.3 /
                                             +3.3              +6.0
setup WNS shift SS (ps)                      +453.4            +457.1
static drop VDD / VSS                        2.48% / 2.79%     2.48% / 2.80%
grid share M5 / M6 / M7                      17.1 / 18.6 /     17.1 / 18.6 /
                                             23.9%             23.9%
port skew at SS, clock-pin slew at TT        25.0 ps, 30.2 ps  21.5 ps, 29.7 ps
timing model SS: clock to output,            747.52 ps,        621.06 ps,
input hold slack                             -446.09 ps        -266.33 ps
============================================ ================= =================

The hold buffers of release 1.0 were counted on its routed layout with the
same script. The SLVT share rose from 8.5% to 9.0% of the logic cells with
the SLVT tree, and utilization fell from 69.7% to 68.0%.

Worst paths
-----------

``make paths`` times the routed layout with the sign-off's parasitics and the
functional constraints, one corner a session. Setup at SS, the worst of each
group:

::

  group                 slack ps  startpoint                                     endpoint
  register to register      33.4  u_lane[6].u_index_lane.i_match[2]$_DFF_P_/QN   u_lane[6].u_index_lane.w_data[47]$_DFF_P_/D
  input to register          6.8  link_rx_data[233]                              u_link_rx.flit_data[233]$_DFF_P_/D
  register to output        16.3  u_writeback.axi_wdata[70]$_DFF_P_/QN           axi_wdata[70]
  into SRAM                 32.0  u_scoreboard.rmw_token[1]$_DFFE_PP_/QN         u_scoreboard.macro[2].u_macro.u_macro/ce_in
  out of SRAM               41.9  u_lane[0].u_index_lane.u_table.u_macro/...     u_slot_scan.pair_sum[11]$_DFF_P_/D
  reset input               66.6  rst_n                                          link_tx_valid

Hold at FF:

::

  group                 slack ps  startpoint                                     endpoint
  register to register       6.0  u_link_tx.hdr_issued[50]$_DFF_P_/QN            u_link_tx.flit_hdr[50]$_DFF_P_/D
  input to register          9.6  link_rx_data[409]                              u_link_rx.flit_data[409]$_DFF_P_/D
  register to output        18.4  u_link_rx.link_rx_credit$_SDFF_PP0_/QN         link_rx_credit
  into SRAM                  4.4  u_scoreboard.scheduled_enable[0]$_SDFF_PP0_/QN u_scoreboard.macro[0].u_macro.u_macro/ce_in
  out of SRAM              134.4  u_row_staging.g_bank[0].g_slice[2].u_sram...   u_link_tx.flit_data[275]$_DFF_P_/D

The setup margin is still on the link receive data. The worst into-SRAM
setup is at the scoreboard's enable, whose clock leads the registers by
22.5 ps; the hold margin into the SRAMs is at the same macros' enables and at
the lane tables' write addresses, whose leads are small. The list's worst
setup is 0.4 ps below the sign-off's +7.2 ps, as in release 1.0; its session
picks its own reference register.

Grid share
----------

``build/handoff/lazulite_edm_grid_share.rpt``, written by ``make handoff``,
is the same as in release 1.0 (M5 17.1%, M6 18.6% against 20.0%, M7 23.9%
against 25.0%), since the grid did not change.

Hand-off read-back
------------------

::

  gds layers: pass, top cell lazulite_edm, 39 layers read
  pass abstract: 2679 signal pins, pins by layer: M7 2 M4 2398 M5 281
  pass netlist: 88762 cells, 46 of them macros, 2679 ports
  pass parasitics: every loaded net annotated, 87 drivers without load
  pass lazulite_edm_func_ss: port slacks equal to the project constraints within 0.0005 ps on 2679 ports
  pass ss: clock to output 621.06 ps, input setup slack 418.28 ps, input hold slack -266.33 ps
  pass tt: clock to output 476.83 ps, input setup slack 497.60 ps, input hold slack -211.19 ps
  pass ff: clock to output 397.51 ps, input setup slack 544.62 ps, input hold slack -181.24 ps

All six constraint files passed, with port slacks within 0.0010 ps of the
project's constraints.

New checks, each seen to fail once on a bad input before this run: the hold
buffer count (``FAIL hold buffers: 20022 hold buffers, limit 6000`` on the
layout of release 1.0, and on a cut DEF), the timer comparison (with CRPR
turned off in the router's sessions, ``hold at FF differs by -31.051 ps``,
and with a missing SPEF), and the clock levels report (on a SPEF of another
layout, ``2055 drivers of the clk tree have no parasitics``).

Not run in this run: ``make bench-lanes``, since the RTL is unchanged since
release 1.0, and ``make sram-clocks`` and ``make clock-levels``, whose
figures in the integration notes come from run route-04 on the same layout.
