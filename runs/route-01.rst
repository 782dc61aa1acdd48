route-01: first routed layout and full sign-off
===============================================

The retimed RTL (71,655 synthesized cells) was taken through the whole flow:
scan stitching after global placement, a clock tree on two corners, global
and detailed routing, fill and GDS, in about 3.5 minutes on 8 threads. The
sign-off command then ran every check on the final DEF and GDS (37 minutes,
8 cores). The layout picture is route-01.png.

==================================== ==========================================
Figure                               Value
==================================== ==========================================
router violations                    0
setup WNS at SS, the flow's report   -23.7 ps (TNS -0.36 ns)
setup WNS at SS, sign-off            -11.6 ps, 13 endpoints
hold WNS, sign-off                   -7.0 ps at SS, -1.7 ps at FF, 4 endpoints
utilization                          69.8% of the 233.1 x 372.9 um core
clock latency, skew                  338 ps mean, 99 ps
clock-pin slew at TT                 156 ps worst, 198 pins over 60 ps
static IR drop                       VDD 3.02%, VSS 6.07% (limit 3%)
power at SS, workload                363 mW (312 mW of it the macros)
wire length                          1.41 m
==================================== ==========================================

Sign-off verdict: SIGNOFF FAIL, 22 checks passed (among them bench, coverage,
mutants, gatesim, equiv, rtl, placement, macros, grid, routing, drc, lvs,
power, electrical, corners, parasitics, constrained, exceptions, goals).
Excerpt of the report::

  FAIL  slack   setup/func/SS: -0.01162 ns, link_rx_data[433] to u_link_rx.flit_data[433]; 13 of 52564 endpoints miss
                hold/func/FF: -0.001716 ns, u_return_buffer.write_data[404] to ...bank[0].slice[3].u_macro.u_macro/wd_in[20]
                output_setup/shift/SS: -2.0559 ns, rst_n to rel_valid; 9 of 1286 endpoints miss
  FAIL  ir      drop/VDD: 3.0222 % at u_lane[0].u_index_lane.u_table.u_macro (74.208, 358.368)
                drop/VSS: 6.07 % at u_lane[1].u_index_lane.u_table.u_macro (74.208, 324.288)
  FAIL  clocks  port_skew/func/SS/clk: 0.04034 ns (at most 0.037035); 8 of 2460 port registers over
                slew/func/TT: 155.93 ps (at most 60), u_slot_scan.pair_first[30]/CLK; 198 of 23593 pins over
  FAIL  sdc     input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
  FAIL  structure  [[allow]] names that match no finding: constant_output scan_out
  FAIL  crossings  other/rst_n: matches no crossing (the shift mode is not searched)

Causes and fixes:

* The shift mode bounded rst_n to the handshake outputs by one core period,
  which the tester's 2.5 ns output budget alone exceeds. The shift
  constraints now bound it by one shift period.
* The configuration lacked budgets for the scan ports in the functional mode,
  kept an allowance for a constant scan_out that stitching removed, and had a
  crossing entry for the shift mode, which is not searched. All three are
  corrected.
* The drop peaks at the lane-table register files in the north spine, far
  above the project's own estimate (2.2% and 2.6%), which did not see that
  their supply pins reach the M5 straps through few vias. The grid must join
  those macros better.
* The setup and hold misses are at pin flops of the link receive port and at
  the return buffer's data inputs, each a few picoseconds. They call for an
  ECO on the routed database.
* The clock slew misses sit at the slot scan's pair registers, whose tree
  leaves are too large.

Not run again after the fixes: the whole sign-off. Each miss stands in
signoff/pending with its figure.
