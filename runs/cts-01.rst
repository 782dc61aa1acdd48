cts-01: clock tree insertion delay
==================================

Release 1.0 has a mean clock arrival of 470 ps at SS at the port registers
of ``clk``, against 336 ps in the trial of the clock-tree change alone (the
macro clock buffers of route-03, on the earlier grid). Both trees come from
the same clock-tree scripts. ``make clock-levels`` (scripts/clock_levels.tcl)
walked both routed trees from the port, with their extracted parasitics at SS.

========================================= ============== ==============
Figure, SS                                release-1.0    trial
========================================= ============== ==============
port to the end of the trunk (mean)       243.9 ps       195.1 ps
end of the trunk to the leaf inputs       191 ps,        105 ps,
                                          5 to 7 levels  3 to 4 levels
leaf input to register clock pin          38 ps          30 ps
buffers on a register's clock path        11 to 14       9 to 11
trunk cell delay                          33 to 41 ps    24 to 32 ps
most common leaf cells                    BUFx4 (714)    BUFx6f (807)
tree wire, branch share on M6 and M7      71.9 mm, 76%   69.9 mm, 79%
mean arrival at the port registers        472.8 ps       330.1 ps
========================================= ============== ==============

Wire delay is 1 to 15 ps a stage in both trees, and the wire length and its
layers hardly differ. The extra time is in three more levels of buffering
(about 107 ps at some 35 ps a stage) and in slower cells (about 36 ps). The
log of the release's tree step says why::

  Sign-off wants the ways from a clock to its registers alike, so the tree
  keeps to the families of BUFx10_ASAP7_75t_L. -buf_list names other cells.
  These families add 17 % to the latency of the tree.

The trial's log has no such line. What made the tree builder restrict itself
on the new grid was not found. The restriction is not needed: the trial's
tree of mixed cells passed every clock check of the sign-off.

Fix
---

The tree cells are now named in the clock-tree scripts (``CTS_TREE_BUFFERS``
in flow/config.mk, given to ``set_cts_config -buf_list`` in
flow/cts_prepare.tcl): one family, BUFx4f, BUFx6f, BUFx12f and BUFx16f, in
SLVT. Each trial below rebuilt the tree alone on the release placement; the
latency is the tree builder's own estimate at SS.

=============================================== ============== ======== ============
Tree cells                                      latency ps     levels   hold buffers
=============================================== ============== ======== ============
builder's choice (release 1.0)                  470.6 to 483.4 11 to 14 17,281
BUFx4f to BUFx16f, LVT                          364.2 to 381.6 10 to 13 17,056
BUFx4f to BUFx16f, LVT, slew aim 45 ps          401.5 to 424.2 10 to 12 14,615
BUFx4f to BUFx16f, SLVT                         315.7 to 335.0 10 to 12 13,035
BUFx4f to BUFx16f, SLVT, at most 24 per leaf    311.6 to 331.4 10 to 12 13,386
=============================================== ============== ======== ============

The LVT family alone left the tree near 370 ps, over the 350 ps aim, and a
looser slew aim made it slower. The SLVT family was kept. Its cells are about
2,200 of 88,000 logic cells, so the SLVT share stays far under its limit. A
cap of 24 registers a leaf gained 4 ps and was not kept. The hold buffers in
the table are those of the clock-tree stage with the repair of release 1.0;
the hold work that followed is in hold-01.rst.

The clock tree's power at SS in the workload was 12.33 mW in release 1.0
(11.35 mW in 2,180 tree buffers, 0.91 mW in the 54 macro buffers, 0.07 mW in
the 106 clock gates), read from the sign-off's power report. In run route-04
it is 13.04 mW: the tree is shorter but has about as many cells, and SLVT
cells leak more at SS.

Not checked: why the builder restricted itself, and trees built from other
cell families on the new grid.
