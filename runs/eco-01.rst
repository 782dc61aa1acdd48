eco-01: release 1.3 on spare cells (draft)
==========================================

Revision 0x4C5A_0101 was made as a metal-only change on the routed layout of
release 1.2 (the spare cells' first routed layout) with ``make eco-layout``,
and judged with::

  signoff run signoff/lazulite_edm_eco1.toml --only frozen,equiv,routing,slack -j 4 --out build/signoff-eco

The layout keeps every cell, place and held layer of the start, is proved
equal to the patched synthesis, passes the patched bench at gate level and
routes clean, but it misses setup at SS by 308 ps on the patch's own paths. It is not a release candidate.

Patch
-----

The patched synthesis differs from the frozen netlist at three registers
(``u_link_tx.credits[0]``, ``u_regs.decoded_value[0]`` and
``u_regs.decoded_value[6]``) and adds ``u_regs.error_flags[6]``. Above the cut
points the patch has 17 logic functions and one register, and maps onto the
spare types as follows.

=============== ====== =========================
Spare type      Taken  Left free
=============== ====== =========================
``INVx1``       7      169
``NAND2x1``     9      79
``NOR2x1``      11     77
``OAI22x1``     1      87
``SDFHx1``      1      87
=============== ====== =========================

The new register is the spare flop ``spare_65_flop`` under its own name. 83
pins moved, 28 nets are new and 36 nets of the layout were routed again (22
cut nets that gained a load, the 13 tie nets that lost one, and the new
register's scan link), 64 in all. Three cut points of a first cone were
nets wired on M6 or M7. Routing them again would have changed those layers, so
the cone now takes the same function from other nets or builds it from the
patched netlist's gates.

Route
-----

Every other net was held as fixed wiring while the 64 changed nets were
routed on M2 to M5, and the changed nets' new wiring was then spliced into the
start DEF. The detailed route ended with no violation after six rounds, with
3,191 um of new wire (812 um on M4, 2,310 um on M5) and 1,461 vias. The
changed nets lie on M1 to M5 before and after.

The first route left 12 violations in the gaps between the scoreboard SRAMs
and the index-table register files, which abut in one column. The macros block
M1 to M4, and M6 is held, so a net can cross the column only around its ends,
while the global route had sent three nets through the gaps. Blocking the
macros and a 1 um halo during global routing alone cured it.

Timing
------

Timing below is the router's, with its own extraction and the functional
constraints (``make eco-timing``).

============================================ ============ ============
Figure                                       release 1.2  eco-01
============================================ ============ ============
setup WNS func SS (ps)                       +3.0         -341.4
hold WNS func FF (ps)                        -0.2         -0.2
setup WNS func FF (ps)                       +103.9       +87.9
============================================ ============ ============

The worst ends are the patch's sinks::

  spare_65_flop/D (SDFHx1_ASAP7_75t_L) 1005.20 1346.64 -341.44 (VIOLATED)
  u_regs.decoded_value[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1006.82 1317.91 -311.09 (VIOLATED)
  u_regs.decoded_value[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  993.81 1267.83 -274.01 (VIOLATED)
  u_link_tx.credits[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  983.96 1115.72 -131.76 (VIOLATED)

The credit counter sits at about (180, 330) um and the error flags and the
register read path at about (60, 190) um, with a macro column between them.
The new flag needs both, so one net of the patch runs about 200 um, and the
x1 spare gates drive such nets with slews of 500 to 850 ps. The spares chosen
nearest to each gate's ideal place gave -1,287.9 ps. Choosing them by the
estimated arrival against the clock, from the start layout's own arrivals,
gave -341.0 ps. Charging a cut net's slack for the branch added to it as well
moved the other ends but left the worst at -341.4 ps.

The router's hold miss of 0.2 ps at FF (``u_link_tx.layout_issued_data[13]``)
is in the start layout as well.

Sign-off
--------

::

  PASS  frozen       9 of 9 items passed, 193 s
  PASS  equiv        6 of 6 items passed, 433 s
  FAIL  slack        28 of 36 items passed, 638 s
        fail setup/func/SS: -0.30763 ns (at least 0), u_regs.access_addr[4]$_DFFE_PP_/QN to spare_65_flop/D; 60 of 52653 endpoints miss, by 1.866 ns in all
        fail setup/func/TT: -0.027147 ns (at least 0), u_regs.state[2]$_SDFFE_PP0P_/QN to u_regs.decoded_value[6]$_DFFE_PP_/D; 3 of 52653 endpoints miss, by 0.05175 ns in all
        fail hold/func/FF: -0.004666 ns (at least 0), axi_rdata[374] to u_row_fetch.beat_data[374]$_DFF_P_/D; 13 of 52648 endpoints miss, by 0.02103 ns in all
  PASS  routing      6 of 6 items passed, 815 s
  PASS  gatesim      24 of 24 items passed, 556 s

The gate-level run (``--only gatesim -j 4``, out of ``build/signoff-eco-gatesim``)
ran the patched bench, the excess-credit run included, on the patched
synthesis and on the final netlist from three random starts and from all ones.

The equivalence check paired the spare flop with ``u_regs.error_flags[6]``
under its own name. Beside the four sinks, the setup misses at SS include
``u_layout_tx.flit_first[*]`` (-54.6 ps at worst), which start at
``u_reset_sync.stage[2]`` and pass the cut net ``_028826_``. Its driver, an
``INVx1`` of the reset tree, now also drives a branch to ``spare_65_nand2``.

The hold misses (3 ends at SS and TT, 13 at FF, all from input ports such as
``link_rx_data`` and ``axi_rdata``) lie on nets that the change does not
touch. The start layout had no timing ECO, and its own sign-off timing was
not run, so whether they come from it was not checked.

Open
----

* Setup. The long nets need repeaters. The 88 ``BUFx2`` spares are free, and
  the gates of the two register groups could be kept on their own side of the
  macro column, with one buffered net across it. A cut point on the reset
  tree should be taken after a stronger buffer.
* Hold at the input ports, as above.
