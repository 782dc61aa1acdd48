route-04: clock tree and hold repair of release 1.1
====================================================

The layout of release 1.0 was built again from its placement with the new
clock tree (cts-01.rst), the SRAM clock leads, the scan chains restitched
after the tree and the new hold repair (hold-01.rst), then routed, put
through the ECO, and signed off in full with ``--record`` (39 minutes at
-j 8). The figures are in runs/signoff.csv.

Before it, two layouts of the same flow were judged by the sign-off's slack
check alone. v7, whose ECO kept the flow's 6 ps hold margin, failed::

  fail setup/func/SS: -0.001522 ns (at least 0), link_rx_valid to u_link_rx.flit_valid$_SDFF_PP0_/D
  fail hold/func/FF: -0.002923 ns (at least 0), u_link_tx.flit_data[169]$_DFF_P_/QN to u_link_tx.link_tx_data[169]$_DFF_P_/D

The ECO's own extraction reads these paths 6 to 7 ps better than sign-off,
so its margins went to 10 ps. v9 then passed with setup +4.5 ps and hold
+2.8 ps at FF, under the +3.3 ps of release 1.0, on
``u_link_tx.flit_data[35]`` to ``u_link_tx.link_tx_data[35]``, where the
capture register sits on the port registers' clock gate, 39 ps after the
launch. The ECO's hold margin went to 13 ps. That ECO mended 1,236 ends with
1,172 hold buffers, and this run is its layout.

Results
-------

::

  PASS  slack        36 of 36 items passed, 437 s
  PASS  ir           2 of 2 items passed, 1730 s
  PASS  clocks       16 of 16 items passed, 2331 s
        drop/VDD: 2.4784 % (at most 3)   drop/VSS: 2.7971 % (at most 3)
        port_skew/func/SS/clk: 0.021488 ns (at most 0.037035), 0 of 2462 port registers over
        slew/func/TT: 29.678 ps (at most 60), 0 of 23593 pins over
  SIGNOFF PASS lazulite_edm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================== ================= =================
Figure                                 release-1.0       route-04
====================================== ================= =================
setup WNS func SS / TT / FF (ps)       +3.9 / +64.0 /    +7.2 / +79.3 /
                                       +93.3             +108.6
hold WNS func SS / TT / FF (ps)        +11.2 / +8.9 /    +23.4 / +17.3 /
                                       +3.3              +6.0
mean clock arrival, clk, SS / TT / FF  470.0 / 356.1 /   309.0 / 239.0 /
(ps, sign-off)                         290.8             202.2
port skew at SS, clock-pin slew at TT  25.0 ps, 30.2 ps  21.5 ps, 29.7 ps
hold buffers (make checks)             20,022            4,012
placed logic cells                     104,799           88,716
logic cell area (um2)                  16,393            14,987
power at SS, workload                  366.0 mW          363.5 mW
clock tree power at SS, workload       12.33 mW          13.04 mW
static drop VDD / VSS                  2.48% / 2.79%     2.48% / 2.80%
====================================== ================= =================

The own measurements (``make checks``) passed on the same layout: SLVT 9.0%
of 88,716 logic cells, 68.0% utilization, grid shares M6 18.6% and M7 23.9%,
all 16 chains shift with their inversions, no control output unknown after
reset, and 4,012 hold buffers against the bound of 6,000.

The clock tree's power rose by 0.7 mW although the tree is shorter: its
cells are SLVT, which leak more at SS, and the tree has about the same
count of buffers. The power of the whole block fell by 2.5 mW with 16,000
fewer logic cells.
