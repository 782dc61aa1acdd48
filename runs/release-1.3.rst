release-1.3: release run of 1.3
===============================

``make release THREADS=8`` ran in a clean clone of commit 4a45ade with an
empty build folder. It rebuilt release 1.2 (synthesis, layout with spares
and ECO, route and GDS checks, own measurements) and signed it off with
``--release``, then built the metal-only change of release 1.3 on that
layout (``make eco-layout``) and signed it off with its own configuration
and ``--release``, wrote and read back the hand-off views and the worst
paths of both layouts, compared the router's timer with sign-off's and
proved the 8-lane netlist equal to the frozen RTL. It took 144 minutes
and exited 0. The routed DEF of release 1.2 (md5 b918f15c) and that of
the change (md5 910c2ad4) are byte-identical to those of runs record-12,
release-1.2, eco-01 and record-13. The picture is release-1.3.png, with the
spares taken and the changed nets marked.

Verdict
-------

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lazulite_edm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       9 of 9 items passed, 419 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lazulite_edm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both configurations passed with the release bars and nothing open. The
configuration of release 1.3 runs the patched bench on the patched RTL and
at gate level on the final netlist, proves that netlist equal to the
patched synthesis, and holds the layout to its [frozen] table and goals.
The own measurements of release 1.2 passed (``checks: 8 passed, 0
failed``). Every read-back of the hand-off views of both layouts passed
(no FAIL line in the run), the timer comparison on release 1.2 passed
(setup at SS 0.51 ps apart, hold at FF 0.30 ps) and the 8-lane netlist is
equivalent to the frozen RTL (exit 0, 19 s).

Figures
-------

============================================ ================= =================
Figure                                       release-1.2       release-1.3
============================================ ================= =================
revision (ID)                                0x4C5A_0100       0x4C5A_0101
setup WNS func SS / TT / FF (ps)             +14.2 / +84.1 /   +14.2 / +84.1 /
                                             +114.7            +114.7
hold WNS func SS / FF (ps)                   +7.7 / +3.7       +7.8 / +3.7
setup WNS shift SS (ps)                      +484.2            +272.4
cells added, removed, resized, moved         \                 0, 0, 0, 0
nets routed again or new                     \                 90 (49, 41)
spares taken                                 0 of 979          43
layers of the changed nets                   \                 M1 to M5
synthesized cells (equivalence reference)    71,608            71,521
power at SS, workload                        362.1 mW          362.1 mW
wire length (mm)                             1,386.9           1,388.8
============================================ ================= =================

The change keeps every other figure of release 1.2: outline, pins, clock
tree, placed cells, cell area, drop, port skew and clock slew.

Hand-off of release 1.3
-----------------------

The views of the change were written from its own layout into
``build/eco/handoff`` and read back like those of release 1.2::

  pass netlist: 87623 cells, 46 of them macros, 2679 ports
  pass netlist: ports match the abstract's 2679 signal pins
  pass lazulite_edm_ss: clock to output 585.07 ps, input setup slack 469.52 ps, input hold slack -279.14 ps
  pass lazulite_edm_ff: port slacks within 0.71 ps of the layout's on 2666 ports (largest at scan_out[11]), 11 ports under exceptions left out
  pass lazulite_edm_shift_ss: scan_in[0:14] setup -35.54 ps, hold 229.31 ps, clock to scan_out 585.07 ps (clk)

The abstract and pins are those of release 1.2, and the SS model's clock to
output moved by 0.08 ps.

Worst paths of release 1.3
--------------------------

``make paths`` on the layout of the change, with its sign-off parasitics,
puts a patch path first among the register paths at SS, and the rest as in
release 1.2::

  register to register      29.0  u_regs.state[2]$_SDFFE_PP0P_/QN      u_regs.decoded_value[6]$_DFFE_PP_/D
  register to register       3.7  u_link_tx.flit_data[1]$_DFF_P_/QN    u_link_tx.link_tx_data[1]$_DFF_P_/D   (hold, FF)

A first release run on commit cd18919 stopped when the disk filled during
its timing ECO (``FLW-0193 extract: no parasitics``); nothing in the project
caused it, and this run repeated it from an empty build folder.
